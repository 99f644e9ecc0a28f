# Placement

source flow/read_design.tcl
source flow/read_constraints.tcl
source flow/checks.tcl
read_db $flow_dir/3_pdn.odb
read_checked_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# hold the starting point to the checks
check_macros $macro_grid_x $macro_grid_y

# place once for wire length, then stitch the chains by place
global_placement -density $place_density
source flow/scan_stitch.tcl

# place for timing
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup on global routes
# Steiner trees miss the detours of nets that cross the SRAM array, where M2 to M4 are blocked,
# by up to three times their length, so setup is repaired and reported on a global route. The
# router takes the slacks of a first route to choose layers for the critical nets in a second.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.0
set congestion_file $flow_dir/4_place_congestion.rpt
foreach pass {first second} {
    global_route -congestion_report_file $congestion_file
    estimate_parasitics -global_routing
    puts "place: worst slack on the $pass global route [format %.1f [worst_slack -max]]"
}
global_route -start_incremental
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $flow_dir/4_place_legality.rpt
global_connect

# hold the result to the checks
check_supply_pins
check_macros $macro_grid_x $macro_grid_y
check_constraints $flow_dir/4_place_setup.rpt

# report at the slow corner with derates and uncertainty on global routes, clocks still ideal
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $flow_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -slack_max 200 -format end \
    > $flow_dir/4_place_endpoints.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/4_place_electrical.rpt

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v
