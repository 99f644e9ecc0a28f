# Hand-off views

source [file join [file dirname [info script]] session.tcl]

set handoff_dir $project_dir/$build_dir/handoff
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "7_eco"}]
set view $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

# Abstract and parasitics
# The kit has one set of extraction rules, so the three corners get the same extraction.
if {$view eq "abstract"} {
  puts "handoff: abstract and parasitics of $stage"
  read_db $results_dir/$stage.odb

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef $handoff_dir/${top}_$corner.spef
    puts "handoff: wrote ${top}_$corner.spef"
  }

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  puts "handoff: wrote $top.lef"
  exit
}

# Timing model of one corner
# Only this corner's libraries are read, because with several corners loaded the model mixes
# them (a fast view took the slow minimum period and the typical nominal conditions). The
# constraints are the functional ones without their driving cells, because write_timing_model
# may count the clock port's driving cell into every arc.
set corner $view
if {![dict exists $corner_tags $corner]} {
  error "handoff: no corner or view named $view"
}
puts "handoff: timing model of $stage at the $corner corner"
set sdc_func $handoff_dir/${top}_func_views.sdc
open_checkpoint $stage [list $corner]
read_spef $handoff_dir/${top}_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
puts "handoff: wrote ${top}_$corner.lib"
