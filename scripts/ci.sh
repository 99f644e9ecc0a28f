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

# copy the project with the release 1.2 patches applied
step eco-source make -s eco-source

# run the sign-off function checks on the sources
step signoff-function signoff run signoff/barwing_cow.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# run the flow through placement on the new RTL, in the copy, where the next full layout starts
step place make -s -C build/eco/src place

# prove the placed netlist equal to the RTL
step equiv make -s -C build/eco/src equiv

# hold the placed design to the floorplan and scan targets
step floorplan make -s -C build/eco/src check-floorplan check-floorplan-bad

# check constraints and taps on the placed layout
step signoff-early signoff run signoff/barwing_cow.toml --early build/eco/src/build/flow/4_place.def --out build/signoff/ci_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
