# Place-and-route hooks of the backend stages

# Even out the tree once the SRAMs hang on it
proc hook_cts_tree {} {
  repair_clock_tree -max_skew 50 -no_timing
}

# List the failing paths by register
proc hook_stage_report {stage} {
  report_failing_paths -format tsv -max_count 200 -file $::reports_dir/${stage}_failing.tsv
}

# Mend what the router left, rings of wire included
proc hook_route_finish {} {
  set left [finish_route]
  puts "route: $left markers left after mending"
}

# Count wire loops and dangling wires
proc hook_wiring_faults {} {
  return [check_wiring]
}
