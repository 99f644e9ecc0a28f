#!/usr/bin/env bash
# Checks run on every change
#
# Two lanes run side by side, since neither needs the other: sign-off's function checks on the
# release's sources, and the flow through placement with the checks that read the placed layout.
# Each step writes its log to build/ci/STEP.log, which is printed when the step ends. A step that
# cannot run fails, and every step runs even when one before it failed.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
begin=$SECONDS

# step NAME COMMAND...: run one check, print its log and verdict, and keep the verdict in LOGS/NAME.rc
step() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  {
    echo "=== ci: $name"
    cat "$LOGS/$name.log"
    if [ "$status" -eq 0 ]; then
      echo "=== ci: $name passed in $((SECONDS - start)) s"
    else
      echo "=== ci: $name FAILED (exit $status) in $((SECONDS - start)) s"
    fi
  } | flock "$LOGS/.print" cat
  echo "$status" > "$LOGS/$name.rc"
}

# check the installed tools
step tools make -s tools-check

# lane 1: the sign-off function checks on the sources, once, since both
# configurations read the same RTL and bench
function_lane() {
  step signoff-function signoff run signoff/barwing_cow_1ghz.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

# lane 2: the flow through placement, the equivalence of the placed netlist with the RTL, the
# floorplan and scan check with its bad case, and the constraints and taps on the placed layout
# at both grades, side by side
layout_lane() {
  step place make -s place
  step equiv make -s equiv
  step floorplan make -s check-floorplan check-floorplan-bad
  step signoff-early-1ghz signoff run signoff/barwing_cow_1ghz.toml --early build/flow/4_place.def \
    --out build/signoff/ci_early_1ghz &
  step signoff-early-900mhz signoff run signoff/barwing_cow.toml --early build/flow/4_place.def \
    --out build/signoff/ci_early_900mhz &
  wait
}

function_lane &
layout_lane &
wait

passed=0
failed=0
echo
for name in tools signoff-function place equiv floorplan signoff-early-1ghz signoff-early-900mhz; do
  status=$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name ($status)"
  fi
done
echo "ci: $passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
