#!/usr/bin/env bash
# Copy the RTL with the reset of cp_rsp_valid removed, which the four-state check must catch
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp -r rtl "$target/"
grep -q "cp_rsp_valid <= 1'b0;" "$target/rtl/dcu_cp.sv"
sed -i "/cp_rsp_valid <= 1'b0;/d" "$target/rtl/dcu_cp.sv"
