#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

platform="$FLOW_HOME/platforms/asap7"
models="$platform/verilog/stdcell"
for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "xcheck: FAIL, $tool is missing"; exit 1; }
done

# RTL to plain Verilog, kit cells kept as instances
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang $files --top dcu
  hierarchy -top dcu
  proc
  opt_clean
  write_verilog -noattr $out/dcu_rtl.v
"

# The kit ships RVT models only; the LVT cells used in the RTL behave the same
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,SEQ}_RVT_TT_*.v > "$out/cells_lvt.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.v "$out/dcu_rtl.v" "$out/cells_lvt.v" \
  "$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,SEQ}_RVT_TT_*.v \
  "$platform/verilog/fakeram_256x128.v" 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "xcheck: FAIL, compile"; exit 1; }

vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: PASS" "$out/xcheck.log"
