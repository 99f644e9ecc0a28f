# Finishing

source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_route {slow fast}

# Fill the rows
# Each flavour needs fillers of its own. Decap cells stay out, because after routing they can
# break spacing to wires.
remove_fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Check placement and wiring
check_placement -verbose -report_file_name $reports_dir/final_placement.rpt
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}
set drc_file $reports_dir/final_drc.rpt
drt::check_drc -output_file $drc_file
set markers [count_markers $drc_file]
puts "finish: $markers router DRC markers, $wiring_faults wiring faults"

# Write the layout before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/final.v

# Extract each corner
# The kit has one set of extraction rules, so the corners' files differ only in name and every
# scene takes the same one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $results_dir/final_$corner.spef
}
read_spef $results_dir/final_slow.spef
report_stage final
record_metrics final

# Stop on a layout that is not clean
if {$markers > 0 || $wiring_faults > 0} {
  puts "finish: the layout is not clean"
  exit 1
}
