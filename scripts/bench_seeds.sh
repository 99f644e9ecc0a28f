#!/bin/bash
# Bench seed regression
# usage: bench_seeds.sh BENCH OUT JOBS TIMEOUT_S RUN...
# A run is TEST:SEED:PERIOD. Every run must end with BENCH PASS as its last line that is not a figure or a
# report line, with exit status 0, within the time-out; a missing log, a crash or a time-out fails.
# A failed run whose name (test=T,seed=S,period=P) heads a row of $PENDING stands open, and a listed run
# that passes fails, since its row must go.
set -u
bench=$1; out=$2; jobs=$3; timeout_s=$4; shift 4
[ -x "$bench" ] || { echo "bench-seeds: no bench at $bench"; exit 1; }
rm -rf "$out"; mkdir -p "$out"
start=$(date +%s)
echo "bench-seeds: $# runs, $jobs at a time, time-out $timeout_s s"

# run one entry and print its verdict
one() {
  local test=${1%%:*} rest=${1#*:}
  local seed=${rest%%:*} period=${rest#*:}
  local name="test=$test,seed=$seed,period=$period"
  local log="$out/$name.log" begin status verdict last
  begin=$(date +%s%N)
  timeout "$timeout_s" "$bench" +verilator+seed+$seed +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^$' | tail -1)
  if [ "$status" -eq 124 ]; then verdict="FAIL, time-out after $timeout_s s"
  elif [ "$status" -ne 0 ]; then verdict="FAIL, exit status $status: $(grep -m 1 -E 'ERROR|BENCH FAIL|Assertion' "$log")"
  elif [ "$last" != "BENCH PASS" ]; then verdict="FAIL, $(grep -m 1 -E 'ERROR|BENCH FAIL' "$log" || echo 'no verdict')"
  else verdict=PASS; fi
  echo "$verdict" > "$log.verdict"
  awk -v b="$begin" -v e="$(date +%s%N)" -v n="$name" -v v="$verdict" \
    'BEGIN { printf "bench-seeds: %s %s, %.1f s\n", n, v, (e - b) / 1e9 }'
}
export -f one
export bench out timeout_s

printf '%s\n' "$@" | xargs -P "$jobs" -I {} bash -c 'one {}'

# count verdicts; a run without one failed
pending=${PENDING:-}
listed() { [ -n "$pending" ] && [ -f "$pending" ] && awk -v n="$1" '$1 == n { found = 1 } END { exit !found }' "$pending"; }
passed=0; open=0; failed=0
for run in "$@"; do
  test=${run%%:*}; rest=${run#*:}
  name="test=$test,seed=${rest%%:*},period=${rest#*:}"
  verdict=$(cat "$out/$name.log.verdict" 2>/dev/null || echo 'FAIL, no verdict')
  if [ "$verdict" = PASS ] && listed "$name"; then
    failed=$((failed + 1)); echo "bench-seeds: failed $name: it passed, but is still listed in $pending"
  elif [ "$verdict" = PASS ]; then passed=$((passed + 1))
  elif listed "$name"; then
    open=$((open + 1)); echo "bench-seeds: open $name: $verdict (listed in $pending)"
  else failed=$((failed + 1)); echo "bench-seeds: failed $name: $verdict"; fi
done
echo "bench-seeds: $passed passed, $open open, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
