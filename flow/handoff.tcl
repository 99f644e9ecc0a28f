# Hand-off views

source [file join [file dirname [info script]] session.tcl]

set handoff_dir $project_dir/$build_dir/handoff
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "7_eco"}]
set view $::env(HANDOFF_VIEW)
set spef_file $handoff_dir/$top.spef
file mkdir $handoff_dir

# Abstract and parasitics
# The kit has one set of extraction rules, so one extraction serves every corner.
if {$view eq "abstract"} {
  puts "handoff: abstract and parasitics of $stage"
  read_db $results_dir/$stage.odb

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  puts "handoff: wrote [file tail $spef_file]"

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  puts "handoff: wrote $top.lef"
  exit
}

# Timing model of one mode at one corner
# Only this corner's libraries are read, because with several corners loaded the model mixes
# them (a fast view took the slow minimum period and the typical nominal conditions). The
# constraints are the generated ones of the mode without their driving cells, because
# write_timing_model may count the clock port's driving cell into every arc.
if {![regexp {^([a-z]+)_([a-z]+)$} $view -> mode corner] || ![dict exists $corner_tags $corner]} {
  error "handoff: no view named $view"
}
puts "handoff: timing model of $stage, $mode mode at the $corner corner"
set ::barwing_cow_corner $corner
# open_checkpoint reads sdc_func alone when it loads one corner.
set sdc_func $handoff_dir/views/${top}_$mode.sdc
open_checkpoint $stage [list $corner]
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min
set library ${top}_${mode}_$corner
write_timing_model -library_name $library $handoff_dir/$library.lib
puts "handoff: wrote $library.lib"
