#!/usr/bin/env bash
# Sign-off of both power configurations and the project's own checks on the
# final database; every step runs, and the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff exits 0 for SIGNOFF OPEN, when every miss is in signoff/pending
step "sign-off, functional power case" \
  signoff run signoff/dcu.toml -j "$threads" --out build/signoff/dcu-func
step "sign-off, shift power case" \
  signoff run signoff/dcu.toml -D variant=shift -j "$threads" --out build/signoff/dcu-shift
step "scan shift simulation through every chain" make scan-sim
step "four-state check on the final netlist" make final-checks
step "hand-off views" make views

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "signoff-all: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
