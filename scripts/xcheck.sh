#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output is unknown after reset
# (XCHECK_NETLIST=path runs it on a gate netlist of dcu instead of the RTL)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
rtl_root=${XCHECK_RTL_ROOT:-.}
netlist=${XCHECK_NETLIST:-}
mkdir -p "$out"

platform="$FLOW_HOME/platforms/asap7"
models="$platform/verilog/stdcell"
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "xcheck: FAIL, $tool is missing"; exit 1; }
done

# Design under test
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || { echo "xcheck: FAIL, netlist $netlist is missing or empty"; exit 1; }
  design="$netlist"
else
  # RTL to plain Verilog, kit cells kept as instances
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
  yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
    read_slang $files --top dcu
    hierarchy -top dcu
    proc
    opt_clean
    write_verilog -noattr $out/dcu_rtl.v
  "
  design="$out/dcu_rtl.v"
fi

# Kit models without their specify blocks, which Icarus cannot parse. The kit
# ships RVT models only; the LVT and SLVT cells behave the same.
sed '/^\s*specify/,/endspecify/d' "$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA,SEQ}_RVT_TT_*.v > "$out/cells_stripped.v"
# The functions read delayed_* copies of the inputs, which only the timing
# checks of the specify block drive, so we drive them straight from the pins.
# Without that every flop, latch and clock gate sees a floating clock.
# Sequential outputs get 10 ps, so that in a zero-delay netlist a flop on an
# early clock-tree branch cannot race its data into a flop on a later one.
python3 - "$out/cells_stripped.v" "$out/cells_rvt.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
modules = re.split(r"(?m)^(?=module )", text)
for index, module in enumerate(modules):
    inputs = {name.strip() for group in re.findall(r"(?m)^\s*input\s+([^;]+);", module) for name in group.split(",")}
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module)) & inputs)
    if not delayed:
        continue
    drives = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    module = module.replace("endmodule", drives + "endmodule", 1)
    module = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", module, flags=re.M)
    modules[index] = module
open(sys.argv[2], "w").write("".join(modules))
EOF
grep -q 'assign delayed_CLK = CLK;' "$out/cells_rvt.v" || { echo "xcheck: FAIL, cell models not prepared"; exit 1; }
# Primitives are defined once, in the RVT copy.
python3 - "$out/cells_rvt.v" "$out" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
cells = re.sub(r"(?ms)^primitive .*?^endprimitive\s*", "", text)
for flavour in ("L", "SL"):
    renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells)
    open(f"{sys.argv[2]}/cells_{flavour.lower()}vt.v", "w").write(renamed)
EOF
# The kit's SRAM model ORs each write into the old row, so a row can never be
# cleared. The macro overwrites, so the copy here does too.
sed -e '/^\s*specify/,/endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
  "$platform/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q '<= wd_in;' "$out/fakeram_256x128.v" || { echo "xcheck: FAIL, SRAM model not corrected"; exit 1; }

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.v "$design" "$out/cells_rvt.v" "$out/cells_lvt.v" "$out/cells_slvt.v" \
  "$out/fakeram_256x128.v" 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "xcheck: FAIL, compile"; exit 1; }

vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: PASS" "$out/xcheck.log"
