#!/usr/bin/env bash
# Steps of the CI run; each must pass, and the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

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

step "sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step "four-state reset check" make xcheck
step "flow through placement, with its checks in every mode and the floorplan check" make ci-place
step "sign-off early on the placed database" make signoff-early
step "SLVT and hold-buffer shares" make cells-check
step "shift stagger at each corner" make stagger

for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
