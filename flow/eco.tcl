# Timing ECO on the routed layout

source [file join [file dirname [info script]] session.tcl]
open_checkpoint final {slow fast}
set block [ord::get_db_block]

# Time on extracted wires
# A sign-off run's own parasitics are taken where ECO_PARASITICS names its folder, so that the
# repair sees the wires as sign-off does. The flow's extraction serves otherwise, and with one
# set of extraction rules in the kit every scene takes that one file.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
  read_spef -corner shift_fast $::env(ECO_PARASITICS)/FF.spef
} else {
  read_spef $results_dir/final_slow.spef
}
record_metrics eco_before
tee -file $reports_dir/7_eco_before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Note every cell's master, place and nets
set before {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] != "NULL" && [lsearch -exact {POWER GROUND} [$term getSigType]] < 0} {
      lappend nets [[$term getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair slew, setup and hold
# Cells that stand get LOCKED around legalization, so only new and resized cells move.
remove_fillers
set kept [llength [$block getInsts]]
global_route -start_incremental
repair_slew 10
repair_corners 0 5
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute the nets whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] != "NULL" && [lsearch -exact {POWER GROUND} [$term getSigType]] < 0} {
      lappend nets [[$term getNet] getName]
    }
  }
  if {![dict exists $before $name]} {
    lappend touched {*}$nets
    continue
  }
  lassign [dict get $before $name] master location old_nets
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $old_nets ne $nets} {
    lappend touched {*}$nets {*}$old_nets
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend touched {*}[lindex $record 2]
    incr removed
  }
}
set unrouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set added [expr {[llength [$block getInsts]] - $kept + $removed}]
puts "eco: $added cells added, $removed removed, $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/7_eco_congestion.rpt

# Route the changes
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/7_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "eco: [detailed_route_num_drvs] violations left by the router"
run_hook route_finish

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Check placement and wiring
check_placement -verbose -report_file_name $reports_dir/7_eco_placement.rpt
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}
drt::check_drc -output_file $reports_dir/7_eco_drc_check.rpt
set markers [count_markers $reports_dir/7_eco_drc_check.rpt]
puts "eco: $markers router DRC markers, $wiring_faults wiring faults"

write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $results_dir/7_eco_$corner.spef
}
read_spef $results_dir/7_eco_slow.spef
report_stage 7_eco
record_metrics 7_eco

# Stop on a layout that is not clean
if {$markers > 0 || $wiring_faults > 0} {
  puts "eco: the layout is not clean"
  exit 1
}
