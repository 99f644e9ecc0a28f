# Routing

source [file join [file dirname [info script]] session.tcl]
open_checkpoint 5_cts {slow fast}

# Keep signals on M2 to M7 and the trunk on M6 and M7
set_routing_layers -signal $signal_layers -clock M6-M7

# Give global routing every track
# With the platform's quarter of each layer held back, some 6,000 gcell edges overflowed by a
# track, most of them on M6 over the bitmap array and on M2 and M4 beside the banks' pin
# edges, while the die as a whole used under 30 % of its tracks.
set_global_routing_layer_adjustment $signal_layers 0.0

# Route globally and stop on overflow
# The router may end with overflow left, so its congestion report decides.
proc stop_on_overflow {file} {
  set overflow [count_markers $file]
  puts "route: $overflow overflowing gcell edges in $file"
  if {$overflow > 0} {
    exit 1
  }
}
set congestion_file $reports_dir/6_route_congestion.rpt
file delete -force $congestion_file
estimate_parasitics -placement
route_globally $congestion_file
stop_on_overflow $congestion_file
write_guides $results_dir/6_route.guide
report_stage 6_route_global
record_metrics 6_route_global

# Repair what the global routes changed
global_route -start_incremental
repair_slew 20
repair_corners 5 10
detailed_placement
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
stop_on_overflow $congestion_file
estimate_parasitics -global_routing
report_stage 6_route_repaired
record_metrics 6_route_repaired

# Repair antennas
# The kit gives no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports_dir/6_route_antennas.rpt] > 0} {
  repair_antennas
}

# Route in detail
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "route: [detailed_route_num_drvs] violations left by the router"
run_hook route_finish
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}
puts "route: $wiring_faults wiring faults"

# Report the layers of the clock trunk
# A trunk net feeds only tree buffers and clock gates.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $loads} {
    lappend trunk_nets [$net getName]
  }
}
report_wire_length -net $trunk_nets -detailed_route -verbose -file $reports_dir/6_route_trunk.rpt
puts "route: [llength $trunk_nets] clock trunk nets, layers in $reports_dir/6_route_trunk.rpt"

write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def
