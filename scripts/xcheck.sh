#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
rtl_root=${XCHECK_RTL_ROOT:-.}
mkdir -p "$out"

platform="$FLOW_HOME/platforms/asap7"
models="$platform/verilog/stdcell"
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "xcheck: FAIL, $tool is missing"; exit 1; }
done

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

# Kit models without their specify blocks, which Icarus cannot parse. The kit
# ships RVT models only; the LVT cells used in the RTL behave the same.
sed '/^\s*specify/,/endspecify/d' "$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,SEQ}_RVT_TT_*.v > "$out/cells_rvt.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_rvt.v" > "$out/cells_lvt.v"
# The kit's SRAM model ORs each write into the old row, so a row can never be
# cleared. The macro overwrites, so the copy here does too.
sed -e '/^\s*specify/,/endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
  "$platform/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q '<= wd_in;' "$out/fakeram_256x128.v" || { echo "xcheck: FAIL, SRAM model not corrected"; exit 1; }

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.v "$out/dcu_rtl.v" "$out/cells_rvt.v" "$out/cells_lvt.v" "$out/fakeram_256x128.v" \
  2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "xcheck: FAIL, compile"; exit 1; }

vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: PASS" "$out/xcheck.log"
