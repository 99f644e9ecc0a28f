#!/bin/bash
# Scan shift simulation of a netlist
set -u -o pipefail

netlist=$1
run=$2
cores=${SCAN_CORES:-8-11}
jobs=${SCAN_JOBS:-4}
seed=${SCAN_SEED:-1}
build_timeout=${SCAN_BUILD_TIMEOUT_S:-3600}
run_timeout=${SCAN_RUN_TIMEOUT_S:-600}

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$run"
echo "scan-shift: $netlist in $run"

# Work on a copy, since the layout flow may rewrite its netlist meanwhile.
cp "$netlist" "$run/netlist.v" || fail "cannot copy $netlist"
netlist=$run/netlist.v

# cell models and chain parameters
tclsh scripts/sim_cells.tcl "$netlist" "$run/cells.v" sim || fail "no cell models"
python3 scripts/scan_chains.py "$netlist" --include "$run/scan_chains.svh" --report "$run/chains.rpt" \
    || fail "chains not traced, see $run/chains.rpt"

# Build only when an input changed, since the build of the whole netlist takes minutes.
inputs=("$netlist" "$run/cells.v" "$run/scan_chains.svh" sim/*.sv tb/scan_shift_tb.sv)
md5sum "${inputs[@]}" > "$run/inputs.md5.new"
if [ -x "$run/obj/scan_shift" ] && cmp -s "$run/inputs.md5.new" "$run/inputs.md5"; then
    echo "scan-shift: simulation unchanged, not rebuilt"
    rm "$run/inputs.md5.new"
else
    echo "scan-shift: building the simulation on cores $cores"
    rm -rf "$run/obj" "$run/inputs.md5"
    start=$(date +%s)
    timeout "$build_timeout" taskset -c "$cores" verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs" \
        --output-split 20000 --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        --top-module scan_shift_tb -I"$run" --Mdir "$run/obj" -o scan_shift \
        "$run/cells.v" sim/*.sv "$netlist" tb/scan_shift_tb.sv > "$run/build.log" 2>&1 \
        || { grep -m 20 -i error "$run/build.log"; fail "simulation not built, see $run/build.log"; }
    mv "$run/inputs.md5.new" "$run/inputs.md5"
    echo "scan-shift: built in $(( $(date +%s) - start )) s"
fi

# Scan flip-flops have no reset, so they start from random values.
echo "scan-shift: shifting, seed $seed"
timeout "$run_timeout" taskset -c "$cores" "$run/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$run/run.log" 2>&1
status=$?
grep -E "^SCAN " "$run/run.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$run/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulation exited with $status, see $run/run.log"
[ "$verdict" = "SCAN PASS" ] || fail "no pass verdict in $run/run.log"
echo "scan-shift: PASS"
