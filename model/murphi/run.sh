#!/usr/bin/env bash
# Model-check the Murphi protocol models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_WORK:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL model: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# Generate, compile and run one model. Prints the verifier's exit code, or
# "build" when rumur or the compiler fails.
check() {
  local name=$1 source=$2 deadlock=$3
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
         --output "$work/$name.c" "$source" > "$work/$name.log" 2>&1; then
    echo build
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$work/$name.log" 2>&1; then
    echo build
    return
  fi
  timeout "$limit" "$work/$name" >> "$work/$name.log" 2>&1
  echo $?
}

summary() {
  grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$1" | sed 's/^[[:space:]]*//'
}

# The model as written must pass: no property violated, every cover hit
expect_pass() {
  local model=$1 deadlock=$2
  local rc
  rc=$(check "$model" "$here/$model.m" "$deadlock")
  if [ "$rc" = 0 ] && grep -q 'No error found' "$work/$model.log"; then
    echo "PASS $model: $(summary "$work/$model.log")"
  elif [ "$rc" = 124 ]; then
    echo "FAIL $model: no result within $limit s, see $work/$model.log"
    status=1
  else
    echo "FAIL $model: exit $rc, see $work/$model.log"
    status=1
  fi
}

# With one fix switched off, the checker must report the stated failure
expect_fail() {
  local model=$1 deadlock=$2 constant=$3 message=$4
  local name="${model}_no_$constant"
  local rc
  sed "s/^\(  $constant:\) true;/\1 false;/" "$here/$model.m" > "$work/$name.m"
  if ! grep -q "^  $constant: false;" "$work/$name.m"; then
    echo "FAIL $model without $constant: constant not found"
    status=1
    return
  fi
  rc=$(check "$name" "$work/$name.m" "$deadlock")
  if [ "$rc" = 124 ]; then
    echo "FAIL $model without $constant: no result within $limit s, see $work/$name.log"
    status=1
  elif [ "$rc" != 0 ] && [ "$rc" != build ] && grep -q "$message" "$work/$name.log"; then
    echo "PASS $model without $constant: fails as expected ($message), $(summary "$work/$name.log")"
  else
    echo "FAIL $model without $constant: expected \"$message\", exit $rc, see $work/$name.log"
    status=1
  fi
}

stale='fence completed while a cluster holds data older'
ownership='invariant "ownership: every held line is covered" failed'
order='invariant "order: outstanding count matches'

expect_pass dcu_messages stuck
expect_fail dcu_messages stuck FENCE_WAITS_FOR_POISON "$stale"
expect_fail dcu_messages stuck FENCE_DRAINS_OUTPUT_BUFFER "$stale"
expect_fail dcu_messages stuck FILL_WRITES_TRACKER_AT_HANDSHAKE "$stale"
expect_fail dcu_messages stuck DRIVER_FLUSHES_BEFORE_DISABLE "$stale"
expect_fail dcu_messages stuck FILL_WAITS_FOR_OLDER_SNOOPS "$ownership"
expect_fail dcu_messages stuck CLUSTERS_ACKNOWLEDGE 'deadlock'
expect_fail dcu_messages stuck ACKS_MATCH_INVALIDATIONS "$order"

# The pipeline model runs its own deadlock check, since an idle cycle
# always leads back to the same state
expect_pass dcu_pipeline off
expect_fail dcu_pipeline off FENCE_WAITS_FOR_POISON "$stale"
expect_fail dcu_pipeline off FENCE_DRAINS_OUTPUT_BUFFER "$stale"
expect_fail dcu_pipeline off FILL_WRITES_TRACKER_AT_HANDSHAKE "$ownership"
expect_fail dcu_pipeline off SNAPSHOT_TAKES_GRANTED_POISON "$stale"
expect_fail dcu_pipeline off COUNT_AT_REGISTER_LOAD 'outstanding count wraps past its limit'
expect_fail dcu_pipeline off FILL_WAITS_FOR_OLDER_SNOOPS "$ownership"
expect_fail dcu_pipeline off SET_HAZARD_CHECK "$ownership"
expect_fail dcu_pipeline off CLUSTERS_ACKNOWLEDGE 'deadlock: no progress'
expect_fail dcu_pipeline off ACKS_MATCH_INVALIDATIONS "$order"

if [ "$status" = 0 ]; then
  echo "PASS model"
else
  echo "FAIL model"
fi
exit "$status"
