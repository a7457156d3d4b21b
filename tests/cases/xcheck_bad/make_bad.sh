#!/usr/bin/env bash
# Copy the RTL with the reset of the command channel's active flag removed, which the four-state check must catch
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp -r rtl "$target/"
grep -q "      active <= 1'b0;" "$target/rtl/dcu_cp.sv"
sed -i "/      active <= 1'b0;/d" "$target/rtl/dcu_cp.sv"
