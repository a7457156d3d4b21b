#!/usr/bin/env bash
# Proof that mutant 105 of the sign-off draw changes no output of dcu_cp
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
change=${PROOF_CHANGE:-stuck0}
pops=${PROOF_POPS:-window}
window=${PROOF_WINDOW:-rtl}
work=${PROOF_WORK:-$root/build/verify/proof}/${change}_${pops}_${window}
limit=${PROOF_TIME_LIMIT:-600}

for tool in sby yosys yosys-abc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL cp proof: $tool not found"
    exit 1
  fi
done

# Changed copies
# stuck0 is mutant 105 (the zero test of older_last stuck at 0), stuck1 a
# change that must show. PROOF_POPS=free drops the pop rule, and
# PROOF_WINDOW=unblocked proves the rule on a window that ignores the block.
case "$change" in
  stuck0) condition="1'b0" ;;
  stuck1) condition="1'b1" ;;
  *) echo "FAIL cp proof: unknown PROOF_CHANGE $change"; exit 1 ;;
esac
case "$pops" in
  window) defines="" ;;
  free) defines="-DFREE_POPS" ;;
  *) echo "FAIL cp proof: unknown PROOF_POPS $pops"; exit 1 ;;
esac
case "$window" in
  rtl) window_edit='' ;;
  unblocked) window_edit='s/assign head_pop = head_valid & ~dispatch_block & /assign head_pop = head_valid \& /' ;;
  *) echo "FAIL cp proof: unknown PROOF_WINDOW $window"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work" || exit 1

sed -e 's/^module dcu_cp$/module dcu_cp_mutant/' \
    -e "s/end else if (older_last\[ch\] == 2'd0) begin/end else if ($condition) begin/" \
    "$root/rtl/dcu_cp.sv" > "$work/dcu_cp_mutant.sv"
if ! grep -q '^module dcu_cp_mutant$' "$work/dcu_cp_mutant.sv" \
   || ! grep -qF "end else if ($condition) begin" "$work/dcu_cp_mutant.sv"; then
  echo "FAIL cp proof: the zero test of older_last was not found in rtl/dcu_cp.sv"
  exit 1
fi
cp "$root/rtl/dcu_window.sv" "$work/dcu_window.sv"
if [ -n "$window_edit" ]; then
  sed -i "$window_edit" "$work/dcu_window.sv"
  if cmp -s "$root/rtl/dcu_window.sv" "$work/dcu_window.sv"; then
    echo "FAIL cp proof: the head_pop assignment was not found in rtl/dcu_window.sv"
    exit 1
  fi
fi

# Run one proof with PDR. Only a proof that ends PASS passes. The RTL's own
# assertions are removed, since the bench checks them.
prove() {
  local task=$1 name=$2 top=$3 harness=$4 sources=$5 harness_defines=$6
  local rc status
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_slang $sources --top $top"
    echo "chformal -remove"
    echo "read_verilog -formal $harness_defines $harness"
    echo "prep -top ${harness%.v}"
    echo "setundef -undriven -init -zero"
    echo
    echo "[files]"
    echo "$root/rtl/dcu_pkg.sv"
    echo "$root/rtl/dcu_icg.sv"
    echo "$root/rtl/dcu_cp.sv"
    echo "$root/tb/kit_cells.sv"
    echo "$work/dcu_cp_mutant.sv"
    echo "$work/dcu_window.sv"
    echo "$here/cp_older_pair.sv"
    echo "$here/cp_older_proof.v"
    echo "$here/window_pops.sv"
    echo "$here/window_pops_proof.v"
  } > "$work/$task.sby"

  (cd "$work" && timeout "$limit" sby -f "$task.sby" > "$task.log" 2>&1)
  rc=$?
  status=$(awk '{print $1}' "$work/$task/status" 2>/dev/null)
  if [ "$rc" = 124 ]; then
    echo "FAIL $name: no result within $limit s, see $work/$task.log"
    return 1
  fi
  if [ "$status" = PASS ] && [ "$rc" = 0 ]; then
    echo "PASS $name, see $work/$task.log"
    return 0
  fi
  if [ "$status" = FAIL ]; then
    echo "FAIL $name: counterexample in $work/$task/engine_0, see $work/$task.log"
    return 1
  fi
  echo "FAIL $name: undecided or stopped (status ${status:-none}, exit $rc), see $work/$task.log"
  return 1
}

# The window never pops a channel that dcu_cp blocks, whatever its inputs
# and state. In dcu, dcu_cp's head_pop comes from dcu_window and dcu_window's
# dispatch_block from dcu_cp, so this discharges the second proof's assumption.
prove window_pops "pop rule of dcu_window ($window)" window_pops window_pops_proof.v \
  "dcu_pkg.sv kit_cells.sv dcu_icg.sv dcu_window.sv window_pops.sv" "" || exit 1

# With scan_en low, dcu_cp and the changed copy give the same outputs in
# every reachable state.
prove cp_older "dcu_cp against its copy with the zero test stuck ($change, pops $pops)" cp_older_pair cp_older_proof.v \
  "dcu_pkg.sv kit_cells.sv dcu_icg.sv dcu_cp.sv dcu_cp_mutant.sv cp_older_pair.sv" "$defines" || exit 1
