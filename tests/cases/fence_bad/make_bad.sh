#!/usr/bin/env bash
# Copy the RTL with the fence's wait for poison invalidations removed, so that
# a fence takes its owed counts, and completes, before the poisoned fills it
# collected have sent their invalidations
set -euo pipefail
target=$1
rm -rf "$target"
mkdir -p "$target"
cp -r rtl "$target/"
grep -q "assign take_owed = (phase == POISON_WAIT) & ~|pending;" "$target/rtl/dcu_fence.sv"
sed -i "s/assign take_owed = (phase == POISON_WAIT) & ~|pending;/assign take_owed = (phase == POISON_WAIT);/" \
  "$target/rtl/dcu_fence.sv"
