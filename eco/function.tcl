# Functional ECO on the routed layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow session.tcl]
open_checkpoint 7_eco {slow fast}
set block [ord::get_db_block]
read_spef $results_dir/7_eco_slow.spef
record_metrics function_before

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

# Find the registers that the change reads
# Registers keep their RTL names through synthesis and layout, with a suffix for their kind.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register_output {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: register $name is not in the layout"
  }
  set inst [dict get $registers $name]
  set term [$inst findITerm QN]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco: register $name has no inverted output"
  }
  return $term
}

proc output_net {name} {
  return [[register_output $name] getNet]
}

# Add one gate of the patch
# Each gate takes LVT, as synthesis does, and starts at the mean of the pins that it connects,
# high-fanout nets such as the reset aside.
set added {}
proc add_gate {name master connections {location {}}} {
  global block added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_$name]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    if {[string match eco_net_* $net]} {
      set found [$block findNet $net]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block $net]
      }
      set net $found
    }
    [$inst findITerm $pin] connect $net
    if {[llength [$net getITerms]] > 16} {
      continue
    }
    foreach term [$net getITerms] {
      set other [$term getInst]
      if {$other ne $inst && [$other isPlaced]} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$location ne {}} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  } elseif {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  lappend added $inst
  return $inst
}

# Move a register's loads behind a new gate
# The register then drives the gate, and the gate drives the net with every old load but the
# scan input that follows the register on its chain.
proc gate_register {register master other_pin other_net} {
  global block
  set term [register_output $register]
  set loads [$term getNet]
  set raw [odb::dbNet_create $block eco_net_raw_[regsub -all {[^A-Za-z0-9]} $register _]]
  $term disconnect
  $term connect $raw
  add_gate [regsub -all {[^A-Za-z0-9]} $register _]_gate $master [list A $raw $other_pin $other_net Y $loads]

  # Keep the scan chain on the register itself, with the buffers that serve only it
  foreach load [$loads getITerms] {
    if {[$load getInst] ne "NULL" && [scan_only $load]} {
      $load disconnect
      $load connect $raw
    }
  }
}

# A scan input, or a buffer input whose buffer leads to scan inputs alone
proc scan_only {term} {
  set pin [[$term getMTerm] getName]
  if {$pin eq "SI"} {
    return 1
  }
  set inst [$term getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $pin ne "A"} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {$load ne [$inst findITerm Y] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# The request register stands beside the free-entry flags that it gates, with the gates that
# read its output, so that its output net stays short.
set x 0
set y 0
foreach bit {1 2 3} {
  set box [[[register_output u_scoreboard.free_at_least\[$bit\]] getInst] getBBox]
  incr x [$box xMin]
  incr y [$box yMin]
}
set request_location [list [expr {$x / 3}] [expr {$y / 3}]]

# Build the drain request
# draining' = stored & (draining & !(head full & !pop) | room & pop & pop_taken), where stored is
# a difference of the pointers, room a free head place for a read and pop a record taken. The
# registers give inverted outputs, which leave the pointer compare unchanged.
remove_fillers
set kept [llength [$block getInsts]]
global_route -start_incremental

for {set bit 0} {$bit < 8} {incr bit} {
  add_gate drain_differs_$bit XOR2x2_ASAP7_75t_L [list \
    A [output_net u_remap_log.write_pointer\[$bit\]] \
    B [output_net u_remap_log.read_pointer\[$bit\]] \
    Y eco_net_drain_differs_$bit]
}
add_gate drain_stored_low OR4x1_ASAP7_75t_L {A eco_net_drain_differs_0 B eco_net_drain_differs_1 C eco_net_drain_differs_2 D eco_net_drain_differs_3 Y eco_net_drain_stored_low}
add_gate drain_stored_high OR4x1_ASAP7_75t_L {A eco_net_drain_differs_4 B eco_net_drain_differs_5 C eco_net_drain_differs_6 D eco_net_drain_differs_7 Y eco_net_drain_stored_high}
add_gate drain_stored OR2x2_ASAP7_75t_L {A eco_net_drain_stored_low B eco_net_drain_stored_high Y eco_net_drain_stored}

# The head has room for a read when its last place is free, or the one before it while a read is
# under way: room = read_pending ? !head_valid[1] : !head_valid[2].
set pending_term [register_output u_remap_log.read_pending]
set pending_inverted [$pending_term getNet]
add_gate drain_pending INVx1_ASAP7_75t_L [list A $pending_inverted Y eco_net_drain_pending]
add_gate drain_room AO22x1_ASAP7_75t_L [list \
  A1 eco_net_drain_pending A2 [output_net u_remap_log.head_valid\[1\]] \
  B1 $pending_inverted B2 [output_net u_remap_log.head_valid\[2\]] \
  Y eco_net_drain_room]

# A record is taken when the head holds one and log_ready is high, read behind the port's buffer
set ready_net [[$block findBTerm log_ready] getNet]
set ready_loads [$ready_net getITerms]
if {[llength $ready_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  set ready_net [[[[lindex $ready_loads 0] getInst] findITerm Y] getNet]
}
set head_first_inverted [output_net u_remap_log.head_valid\[0\]]
set head_last_inverted [output_net u_remap_log.head_valid\[2\]]
add_gate drain_not_ready INVx1_ASAP7_75t_L [list A $ready_net Y eco_net_drain_not_ready]
add_gate drain_pop NOR2x1_ASAP7_75t_L [list A $head_first_inverted B eco_net_drain_not_ready Y eco_net_drain_pop]
add_gate drain_fast NOR3x1_ASAP7_75t_L [list \
  A $head_first_inverted B eco_net_drain_not_ready C [output_net u_remap_log.pop_taken] Y eco_net_drain_fast]

# Start on room with two records taken in a row, keep unless the head is full with none taken
add_gate drain_start AND2x2_ASAP7_75t_L {A eco_net_drain_room B eco_net_drain_fast Y eco_net_drain_start}
add_gate drain_stalled NOR2x1_ASAP7_75t_L [list A $head_last_inverted B eco_net_drain_pop Y eco_net_drain_stalled]
add_gate drain_keep NOR2x1_ASAP7_75t_L {A eco_net_draining_inverted B eco_net_drain_stalled Y eco_net_drain_keep} $request_location
add_gate drain_either OR2x2_ASAP7_75t_L {A eco_net_drain_start B eco_net_drain_keep Y eco_net_drain_either} $request_location

# The main reset clears the request: the synchronizer's inverted output is high in reset.
add_gate drain_next_inverted NAND2x1_ASAP7_75t_L {A eco_net_drain_stored B eco_net_drain_either Y eco_net_drain_next_inverted} $request_location
add_gate drain_next NOR2x1_ASAP7_75t_L [list A eco_net_drain_next_inverted B [output_net u_main_reset.stage2] Y eco_net_drain_next] $request_location

# Add the request register beside the free-entry flags
# It takes the clock leaf and scan enable of the edge-3 register beside them, and follows that
# register on its scan chain.
set anchor_term [register_output u_decide.s3_holds_place]
set anchor [$anchor_term getInst]
set anchor_inverted [$anchor_term getNet]
set register [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] {u_remap_log.draining$_SDFF_PP0_}]
[$register findITerm CLK] connect [[$anchor findITerm CLK] getNet]
[$register findITerm SE] connect [[$anchor findITerm SE] getNet]
[$register findITerm D] connect [$block findNet eco_net_drain_next]
set request_inverted [$block findNet eco_net_draining_inverted]
[$register findITerm QN] connect $request_inverted
set next_in_chain {}
foreach term [$anchor_inverted getITerms] {
  if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
    lappend next_in_chain $term
  }
}
if {[llength $next_in_chain] != 1} {
  error "eco: u_decide.s3_holds_place feeds [llength $next_in_chain] scan inputs, expected one"
}
set follower [[lindex $next_in_chain 0] getInst]
puts "eco: request register goes on the scan chain between u_decide.s3_holds_place and [$follower getName]"
[lindex $next_in_chain 0] disconnect
[lindex $next_in_chain 0] connect $request_inverted
[$register findITerm SI] connect $anchor_inverted
$register setLocation {*}$request_location
$register setPlacementStatus PLACED
lappend added $register

# Hold the plenty flags also while a write that holds a wait place is in edge 3 or 4
# plenty_hold = draining | s3_holds_place | s4_holds_place, from three inverted outputs.
add_gate drain_hold INVx2_ASAP7_75t_L [list A $request_inverted Y eco_net_drain_hold] $request_location
add_gate plenty_hold NAND3x1_ASAP7_75t_L [list \
  A $request_inverted B [output_net u_decide.s3_holds_place] C [output_net u_decide.s4_holds_place] Y eco_net_plenty_hold]

# Gate the free-entry flags that admission reads
# A flag's inverted output ORed with the hold reads as no free entry while the hold is up.
foreach bit {1 2 3} {
  gate_register u_scoreboard.free_at_least\[$bit\] OR2x2_ASAP7_75t_L B eco_net_drain_hold
}
foreach bit {5 6} {
  gate_register u_scoreboard.free_at_least\[$bit\] OR2x2_ASAP7_75t_L B eco_net_plenty_hold
}
puts "eco: [llength $added] cells added to the patch"

# Place the new cells
# Every start cell is LOCKED, so legalization moves only the new cells into free sites.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports_dir/8_function_placed.rpt

# Time the new logic at placement
# The start's own wires keep their extracted parasitics; the touched nets get placement estimates.
set touched {}
foreach inst $added {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [lsearch -exact {POWER GROUND} [$term getSigType]] < 0} {
      lappend touched [$term getNet]
    }
  }
}
set touched [lsort -unique $touched]
estimate_parasitics -placement
read_spef $results_dir/7_eco_slow.spef
tee -file $reports_dir/8_function_placed_paths.rpt {report_checks -through eco_drain_next/Y -path_delay max -format full_clock_expanded -digits 1}
tee -append -file $reports_dir/8_function_placed_paths.rpt {report_checks -through eco_drain_hold/Y -path_delay max -format full_clock_expanded -digits 1}
tee -append -file $reports_dir/8_function_placed_paths.rpt {report_checks -through eco_plenty_hold/Y -path_delay max -format full_clock_expanded -digits 1}
foreach inst $added {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  puts [format "eco: placed %-40s %-22s at %s slack %s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getLocation] [get_property $pin slack_max]]
}
record_metrics function_placed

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
set moved 0
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend touched {*}[lindex $record 2]
    incr removed
  } elseif {[lindex $record 1] ne [$inst getLocation]} {
    incr moved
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
set added_count [expr {[llength [$block getInsts]] - $kept + $removed}]
puts "eco: $added_count cells added, $removed removed, $moved start cells moved, [llength [lsort -unique $touched]] nets touched, $unrouted of them unrouted"
global_route -end_incremental -congestion_report_file $reports_dir/8_function_congestion.rpt

# Route the changes
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports_dir/8_function_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
puts "eco: [detailed_route_num_drvs] violations left by the router"
run_hook route_finish

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Check placement and wiring
check_placement -verbose -report_file_name $reports_dir/8_function_placement.rpt
set wiring_faults [run_hook wiring_faults]
if {$wiring_faults eq ""} {
  set wiring_faults unchecked
}
drt::check_drc -output_file $reports_dir/8_function_drc_check.rpt
set markers [count_markers $reports_dir/8_function_drc_check.rpt]
puts "eco: $markers router DRC markers, $wiring_faults wiring faults"

write_db $results_dir/8_function.odb
write_def $results_dir/8_function.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results_dir/8_function.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $results_dir/8_function_$corner.spef
}
read_spef $results_dir/8_function_slow.spef
tee -file $reports_dir/8_function_paths.rpt {report_checks -through eco_drain_hold/Y -path_delay max -format full_clock_expanded -digits 1}
tee -append -file $reports_dir/8_function_paths.rpt {report_checks -through eco_plenty_hold/Y -path_delay max -format full_clock_expanded -digits 1}
tee -append -file $reports_dir/8_function_paths.rpt {report_checks -through eco_drain_next/Y -path_delay max -format full_clock_expanded -digits 1}
tee -append -file $reports_dir/8_function_paths.rpt {report_checks -through eco_drain_hold/Y -path_delay min -format full_clock_expanded -digits 1}
report_stage 8_function
record_metrics 8_function

# Stop on a layout that is not clean
if {$markers > 0 || $wiring_faults > 0} {
  puts "eco: the layout is not clean"
  exit 1
}
