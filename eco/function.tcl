# Functional ECO on the routed layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow session.tcl]
open_checkpoint 7_eco {slow fast}
set block [ord::get_db_block]
read_spef -corner slow $results_dir/7_eco_slow.spef
read_spef -corner fast $results_dir/7_eco_fast.spef
read_spef -corner shift_fast $results_dir/7_eco_fast.spef
record_metrics function_before

# Note every cell's master, place and nets
set before {}
foreach inst [$block getInsts] {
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

proc inverted_output {register} {
  global registers
  if {![dict exists $registers $register]} {
    error "eco: register $register is not in the layout"
  }
  set net [[[dict get $registers $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $register has no inverted output"
  }
  return $net
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Does a net reach a pin within a number of gates?
proc reaches {net target depth} {
  foreach term [$net getITerms] {
    if {$term eq $target} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_pin $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Find the nets of the change
# bypass is the gate that takes !head_valid[2] towards the log memory's write enable. Its other
# inputs give push_valid & !stored & !read_pending.
set last_inverted [inverted_output u_remap_log.head_valid\[2\]]
set memory [$block findInst u_remap_log.u_memory.u_macro]
if {$memory eq "NULL"} {
  error "eco: no remap log memory"
}
set write_enable [$memory findITerm we_in]
set bypass_inputs {}
foreach term [$last_inverted getITerms] {
  if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} {
    continue
  }
  set out [output_pin [$term getInst]]
  if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $write_enable 6]} {
    lappend bypass_inputs $term
  }
}
if {[llength $bypass_inputs] != 1} {
  error "eco: [llength $bypass_inputs] gates take head_valid\[2\] towards the log memory's write enable, expected one"
}
set bypass_gate [[lindex $bypass_inputs 0] getInst]
set bypass [[output_pin $bypass_gate] getNet]
set others {}
foreach term [$bypass_gate getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne $last_inverted} {
    lappend others [$term getNet]
  }
}
if {[llength $others] != 3} {
  error "eco: the bypass gate [$bypass_gate getName] has [llength $others] other inputs, expected three"
}
puts "eco: bypass gate [$bypass_gate getName] ([[$bypass_gate getMaster] getName]) on [$bypass getName]"

# bypass has two loads: the gate towards the memory port, whose other input is !push_valid and
# whose output is !to_memory, and the head's input
set memory_side NULL
set head_side NULL
foreach term [$bypass getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set out [[output_pin [$term getInst]] getNet]
  if {[reaches $out $write_enable 6]} {
    set memory_side $term
  } else {
    set head_side $term
  }
}
if {$memory_side eq "NULL" || $head_side eq "NULL" || [llength [$bypass getITerms]] != 3} {
  error "eco: bypass does not split into the memory port and the head"
}
set not_to_memory [[output_pin [$memory_side getInst]] getNet]
foreach term [[$memory_side getInst] getITerms] {
  if {[$term isInputSignal] && [$term getNet] ne $bypass} {
    set not_push [$term getNet]
  }
}
set to_memory [$write_enable getNet]
puts "eco: head input [[$head_side getInst] getName], !to_memory on [$not_to_memory getName], to_memory on [$to_memory getName], !push_valid on [$not_push getName]"

# The write pointer's next state
# The pointer's increment takes its enable at the start of its carry chain, too late for log_ready.
# The chain is left on to_memory, and each pointer bit gets a mux after it that keeps the bit
# unless memory_push or the reset selects the chain: a bit's next state is to_memory ? its
# increment : itself, and memory_push is to_memory less the pushes that take the head. The reset
# term is the input of bit 0's next-state gate that is neither its enable, its carry nor the bit.
set pointer {}
for {set bit 0} {[dict exists $registers u_remap_log.write_pointer\[$bit\]]} {incr bit} {
  set register [dict get $registers u_remap_log.write_pointer\[$bit\]]
  set inverted [inverted_output u_remap_log.write_pointer\[$bit\]]
  set true NULL
  foreach term [$inverted getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set true [[output_pin $inst] getNet]
      break
    }
  }
  if {$true eq "NULL"} {
    error "eco: no inverter gives write_pointer\[$bit\]"
  }
  lappend pointer $register $true
}
if {[llength $pointer] != 16} {
  error "eco: [expr {[llength $pointer] / 2}] write pointer bits, expected eight"
}
set lowest_next [[[[lindex $pointer 0] findITerm D] getNet] getITerms]
set lowest_gate NULL
foreach term $lowest_next {
  if {[$term isOutputSignal]} {
    set lowest_gate [$term getInst]
  }
}
set run NULL
foreach term [$lowest_gate getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set net [$term getNet]
  set driver [[lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst]
  if {$net ne $to_memory && [string match {INV*} [[$driver getMaster] getName]] && [llength [$net getITerms]] > 8} {
    set run $net
  }
}
if {$run eq "NULL"} {
  error "eco: no reset term at [$lowest_gate getName]"
}
puts "eco: write pointer bit 0 next state at [$lowest_gate getName], reset term on [$run getName]"

# head_valid[0], from the inverter on the register's inverted output
set first_true NULL
foreach term [[inverted_output u_remap_log.head_valid\[0\]] getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set first_true [[output_pin $inst] getNet]
    break
  }
}
if {$first_true eq "NULL"} {
  error "eco: no inverter gives head_valid\[0\]"
}

# log_ready behind its port buffer
set ready_net [[$block findBTerm log_ready] getNet]
set ready_loads [$ready_net getITerms]
if {[llength $ready_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
  set ready_net [[output_pin [[lindex $ready_loads 0] getInst]] getNet]
}
puts "eco: head_valid\[0\] on [$first_true getName], !head_valid\[2\] on [$last_inverted getName], log_ready on [$ready_net getName]"

# Add one gate of the patch
# Each gate takes LVT, as synthesis does, and starts at the mean of the pins that it connects,
# high-fanout nets such as the reset aside.
set added {}
proc add_gate {name master connections} {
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
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  lappend added $inst
  return [$block findNet [lindex $connections end]]
}

# Build the change
# With E = push_valid & !stored & !read_pending and bypass = E & !head_valid[2]:
#   to_head = bypass | E & head_valid[0] & log_ready
#   keep = run & (!push_valid | to_head), the pointer bits keep their value
# log_ready, which comes last, passes one gate to each.
remove_fillers
set kept [llength [$block getInsts]]
global_route -start_incremental
add_gate head_early AND3x1_ASAP7_75t_L [list A [lindex $others 0] B [lindex $others 1] C [lindex $others 2] Y eco_net_head_early]
add_gate head_leaving AND2x2_ASAP7_75t_L [list A eco_net_head_early B $first_true Y eco_net_head_leaving]
add_gate to_head AO21x1_ASAP7_75t_L [list A1 eco_net_head_leaving A2 $ready_net B $bypass Y eco_net_to_head]
add_gate keep_early OA21x2_ASAP7_75t_L [list A1 $not_push A2 $bypass B $run Y eco_net_keep_early]
add_gate keep_leaving AND3x1_ASAP7_75t_L [list A eco_net_head_early B $first_true C $run Y eco_net_keep_leaving]
add_gate pointer_keep AO21x2_ASAP7_75t_L [list A1 eco_net_keep_leaving A2 $ready_net B eco_net_keep_early Y eco_net_pointer_keep]
add_gate pointer_step AOI21x1_ASAP7_75t_L [list A1 eco_net_keep_leaving A2 $ready_net B eco_net_keep_early Y eco_net_pointer_step]
set to_head [$block findNet eco_net_to_head]
$head_side disconnect
$head_side connect $to_head

# Put a mux in front of each pointer bit
foreach {register true} $pointer {
  if {![regexp {\[([0-9]+)\\?\]} [$register getName] -> bit]} {
    error "eco: no bit number in [$register getName]"
  }
  set chain [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  add_gate pointer_next_$bit AO22x1_ASAP7_75t_L [list A1 eco_net_pointer_step A2 $chain B1 eco_net_pointer_keep B2 $true Y eco_net_pointer_next_$bit]
  [$register findITerm D] connect [$block findNet eco_net_pointer_next_$bit]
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
foreach inst $added {
  puts [format "eco: placed %-24s %-22s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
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
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    error "eco: start cell $name changed its master or place"
  }
  if {$old_nets ne $nets} {
    foreach net $nets old $old_nets {
      if {$net ne $old} {
        lappend touched $net $old
      }
    }
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $record 0]]} {
    incr removed
  }
}
if {$removed > 0} {
  error "eco: $removed start cells removed"
}
set touched [lsort -unique [lsearch -all -inline -not -exact $touched {}]]
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [llength $added] cells added, 0 start cells removed, moved or resized; nets rerouted: [join $touched {, }]"
puts "eco: [llength $touched] nets touched, $unrouted of them unrouted"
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
read_spef -corner slow $results_dir/8_function_slow.spef
read_spef -corner fast $results_dir/8_function_fast.spef
read_spef -corner shift_fast $results_dir/8_function_fast.spef
set through eco_net_to_head
tee -file $reports_dir/8_function_paths.rpt "report_checks -through $through -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1"
tee -append -file $reports_dir/8_function_paths.rpt "report_checks -through eco_net_pointer_step -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1"
tee -append -file $reports_dir/8_function_paths.rpt "report_checks -through eco_net_pointer_keep -path_delay max -format full_clock_expanded -digits 1"
set_scene fast
tee -append -file $reports_dir/8_function_paths.rpt "report_checks -through $through -path_delay min -format full_clock_expanded -digits 1"
tee -append -file $reports_dir/8_function_paths.rpt "report_checks -through eco_net_pointer_step -path_delay min -format full_clock_expanded -digits 1"
set_scene slow
report_stage 8_function
record_metrics 8_function

# Stop on a layout that is not clean
if {$markers > 0 || $wiring_faults > 0} {
  puts "eco: the layout is not clean"
  exit 1
}
