#!/usr/bin/env bash
# Checks run on every change
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# check the installed tools
step tools make -s tools-check

# copy the project with the release's RTL and bench patches applied
step eco-source make -s eco-source

# run the sign-off function checks on the release's sources, once: both configurations read the same RTL and bench
step signoff-function signoff run signoff/barwing_cow_eco_1ghz.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# run the flow through placement
step place make -s place

# prove the placed netlist equal to the RTL
step equiv make -s equiv

# hold the placed design to the floorplan and scan targets
step floorplan make -s check-floorplan check-floorplan-bad

# check constraints and taps on the placed layout, at 1 GHz and at 900 MHz
step signoff-early-1ghz signoff run signoff/barwing_cow_1ghz.toml --early build/flow/4_place.def --out build/signoff/ci_early_1ghz
step signoff-early-900mhz signoff run signoff/barwing_cow.toml --early build/flow/4_place.def --out build/signoff/ci_early_900mhz

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
