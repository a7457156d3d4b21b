#!/usr/bin/env bash
# Build the bench with Verilator and run it, outside sign-off
# usage: [BENCH_RTL_ROOT=dir] [BENCH_OUT=dir] [BENCH_TB=file] tb/run.sh "+test=random +seed=1" ...
set -u
cd "$(dirname "$0")/.."
rtl_root=${BENCH_RTL_ROOT:-.}
out=${BENCH_OUT:-build/verify/bench}
bench=${BENCH_TB:-tb/dcu_tb.sv}
model="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"

for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL bench: $tool not found"; exit 1; }
done
[ -s "$model" ] || { echo "FAIL bench: $model not found"; exit 1; }
[ $# -gt 0 ] || { echo "FAIL bench: no run given"; exit 1; }
rm -rf "$out"
mkdir -p "$out" || exit 1

# The kit's SRAM model ORs each write into the old row, while the macro
# overwrites it, so the copy here overwrites.
sed -e '/^\s*specify/,/endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$model" > "$out/fakeram_256x128.v"
grep -q '<= wd_in;' "$out/fakeram_256x128.v" || { echo "FAIL bench: SRAM model not corrected"; exit 1; }

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
     -Wno-ZERODLY --cc --main --exe --top-module dcu_tb -o bench --x-initial unique --x-assign unique \
     --Mdir "$out/obj" "$out/fakeram_256x128.v" tb/kit_cells.sv $files "$bench" > "$out/build.log" 2>&1 \
   || ! make -s -C "$out/obj" -f Vdcu_tb.mk -j 2 >> "$out/build.log" 2>&1; then
  echo "FAIL bench: build, see $out/build.log"
  exit 1
fi

# One run per argument. A run passes only when its last line, before
# Verilator's closing report, is BENCH PASS.
status=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS bench $name"
  else
    echo "FAIL bench $name: $(grep -m 1 '^ERROR' "$log" || grep -v '^- ' "$log" | tail -n 1)"
    status=1
  fi
done
exit "$status"
