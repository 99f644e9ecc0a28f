#!/bin/sh
# Equivalence of the placed netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST STAGES OUT THREADS BUDGET_S RTL_FILES..
# The scan outputs are taken off the reference and off a copy of the netlist, scan_en is held
# at 0, and eqcheck runs in OUT with its inputs in OUT/in, since it refuses inputs in its own folder.
set -e
: "${SYNTH:=gatesyn}" "${EQUIV:=eqcheck}"
netlist=$1
stages=$2
out=$3
threads=$4
budget=$5
shift 5

top=barwing_cow
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out/in"

echo "equiv: copying the slow-corner libraries"
for name in asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 asap7sc7p5t_AO_LVT_SS_nldm_211120 \
    asap7sc7p5t_OA_LVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120; do
    gunzip -c "$lib_dir/$name.lib.gz" > "$out/in/$name.lib"
done
cp "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/in/"
for name in fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256; do
    cp "$lib_dir/$name.lib" "$out/in/"
done
libs=$(cd "$out" && ls in/*.lib)

echo "equiv: writing the reference without scan outputs"
$SYNTH ref --top $top $(for lib in $libs; do echo --lib "$out/$lib"; done) --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/findings.txt" "$@" > "$out/ref.log" 2>&1

echo "equiv: copying the netlist without scan outputs"
perl -0pe 's/,\s*scan_out\s*\)/)/; s/^\s*output \[15:0\] scan_out;\n//m; s/^\s*assign scan_out\[\d+\] = [^;]*;\n//mg' \
    "$netlist" > "$out/in/net.v"
if grep -q scan_out "$out/in/net.v"; then
    echo "equiv: scan_out is still in the netlist copy"
    exit 1
fi
cp -r "$stages" "$out/in/stages"

# The reference holds x (unreachable indexes and constants), which may take any value.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "reset: {rst_n: 0, presetn: 0}"
    echo "reset_cycles: 3"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
} > "$out/job.yaml"

echo "equiv: eqcheck on $netlist, up to $budget s"
cd -P "$out"
status=0
$EQUIV --config job.yaml > equiv.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" equiv.log | head -10
echo "equiv: exit $status"
exit $status
