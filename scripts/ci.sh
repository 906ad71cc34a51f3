#!/usr/bin/env bash
# Continuous integration: the sign-off command on the lock, bench, mutants and coverage, the flow through
# global placement with its checks, and the four-state reset check, with a count of what passed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (build/ci/$name.log)"
    tail -25 "build/ci/$name.log"
  fi
}

# FUNCTION AND FLOW SIDE BY SIDE
make function > build/ci/function.log 2>&1 &
function_job=$!
make ci-flow NUM_THREADS=6 > build/ci/flow.log 2>&1 &
flow_job=$!

# RESET CHECK
make xprop-fails > build/ci/xprop.log 2>&1
record xprop $?

wait $function_job
record function $?
grep -A3 "^PASS\|^FAIL\|^OPEN\|^SIGNOFF" build/ci/function.log | grep -v "^        note: survivor" | head -40
wait $flow_job
record flow $?
grep "^ok\|^OPEN\|^FAIL\|^PASS\|^SIGNOFF\|wns\|tns" build/ci/flow.log | head -60

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
