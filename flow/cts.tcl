# Clock tree

source [file join [file dirname [info script]] session.tcl]
open_checkpoint 4_spares {slow fast}
set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Detach the SRAM clock gates
# Each SRAM has a clock gate of its own in its wrapper, which drives the SRAM's clock pin alone.
# The tree builder would give those gates a macro tree of their own, clocked well before the
# registers, so the gates' clock pins stay off the tree until the register tree is built, and
# each SRAM stays on its gate. An SRAM without a gate of its own is detached itself.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set sram_clock_nets {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate [driver_of $net]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set gate_clock [$gate findITerm CLK]
    dict set sram_clock_nets [$inst getName] [[$gate_clock getNet] getName]
    dict set sram_gates [$inst getName] [$gate getName]
    $gate_clock disconnect
  } else {
    dict set sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_clock_nets] SRAMs detached, [dict size $sram_gates] of them behind a clock gate of their own"

# Route the trunk on M6 and M7
# Only nets that reach no register or macro clock pin take this range, so leaf nets stay low.
set_routing_layers -signal $signal_layers -clock M6-M7

# Build the trees
set root_cell BUFx24_ASAP7_75t_L
set tree_cells {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf $root_cell \
  -buf_list $tree_cells \
  -max_skew 50 \
  -no_inverters
lappend tree_cells $root_cell
set sram_leaf_cell BUFx12_ASAP7_75t_L
set sram_gate_cell ICGx5_ASAP7_75t_SL
report_cts -out_file $reports_dir/5_cts_cells.rpt

# Hang each SRAM on the nearest leaf of its own clock
# Leaves are found from the net that fed the SRAM before the tree, through the tree's buffers,
# so an SRAM behind a clock gate stays behind that gate. Only nets that clock flip-flops count,
# so no SRAM hangs on another SRAM's new leaf.
proc clock_leaves {net tree_cells} {
  set todo [list $net]
  set leaves {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $tree_cells $master] >= 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getAvgXY]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Hang each SRAM at leaf depth, driven from the same net as the nearest register leaf, so that
# the SRAM sits at leaf depth without loading that leaf. An SRAM behind its own clock gate takes
# that gate as its leaf, placed beside the SRAM's clock pin; any other SRAM gets a leaf buffer of
# its own there.
set sram_report [open $reports_dir/5_cts_sram_leaves.rpt w]
puts $sram_report [format "%-48s %-24s %-32s %s" SRAM "clock before the tree" "hung on" leaf]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(2.0 * $dbu)}]
set index 0
dict for {name net_name} $sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {$pin_x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]

  # Find the nearest register leaf
  set root [$block findNet $net_name]
  set best $root
  set best_distance {}
  foreach leaf [clock_leaves $root $tree_cells] {
    lassign [driver_location $leaf] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Take the leaf buffer's input net
  set parent $best
  set behind_tree 0
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[lsearch -exact $tree_cells [[$driver getMaster] getName]] >= 0} {
        set parent [[$driver findITerm A] getNet]
        set behind_tree 1
      }
    }
  }

  if {[dict exists $sram_gates $name]} {
    # Size the SRAM's gate for its one pin and put it outside the macro's pin edge
    set gate [$block findInst [dict get $sram_gates $name]]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    [$gate findITerm CLK] connect $parent
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set gate_x [expr {$west ? $pin_x - $gap - $width : $pin_x + $gap}]
    $gate setLocation $gate_x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED
    set leaf_name [$gate getName]
  } else {
    $pin connect $parent
    set leaf_name {}
    if {$behind_tree} {
      # Add the SRAM's leaf buffer outside the macro's pin edge
      set outside [expr {$west ? -2.0 : 2.0}]
      set location [list [expr {$pin_x / double($dbu) + $outside}] [expr {$pin_y / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $sram_leaf_cell -load_pins [get_pins $name/clk] \
        -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
      set_dont_touch $buffer
      set leaf_name [get_full_name $buffer]
      incr index
    }
  }
  puts $sram_report [format "%-48s %-24s %-32s %s" $name $net_name [$parent getName] $leaf_name]
}
close $sram_report
puts "cts: SRAM clock pins hung on the register tree"

# Time with the built tree
set ::clock_tree_built 1
read_constraints
set_scene slow
estimate_parasitics -placement

# Size the leaves of the free-running tree to their loads
# These buffers switch in every cycle, while the block idles too, and the tree builder gives
# every leaf the same large buffer. A smaller one is kept only where no register or gate on its
# net moves by more than 3 ps and the slew there stays within 45 ps at SS.
proc free_running_leaves {net tree_cells} {
  set todo [list $net]
  set leaves {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set inner 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && [lsearch -exact $tree_cells [[[$load getInst] getMaster] getName]] >= 0} {
          set inner 1
        }
      }
      if {$inner} {
        lappend todo $output
      } elseif {![$inst isDoNotTouch]} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set leaf_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set leaves [free_running_leaves [[$block findBTerm clk] getNet] $tree_cells]
set resized {}
foreach leaf $leaves {
  set original [$leaf getMaster]
  set loads [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction==input"]
  set arrivals [lmap pin $loads { get_property $pin arrival_max_rise }]
  foreach cell $leaf_cells {
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set fits 1
    foreach pin $loads arrival $arrivals {
      if {abs([get_property $pin arrival_max_rise] - $arrival) > 3.0 || [get_property $pin slew_max_rise] > 45.0} {
        set fits 0
      }
    }
    if {$fits} {
      dict incr resized $cell
      break
    }
  }
  if {!$fits} {
    $leaf swapMaster $original
    estimate_parasitics -placement
  }
}
puts "cts: [llength $leaves] leaves of the free-running tree, resized: [expr {[dict size $resized] ? $resized : {none}}]"
run_hook cts_tree
report_stage 5_cts_tree
record_metrics 5_cts_tree

# Keep a buffer at every port
# Sign-off asks for a buffer between each port and the logic. A port whose net reaches anything
# else gets a buffer of its own beside it, and the port nets are then kept as they are, so that
# hold repair puts its delay cells behind the port buffers and not on the ports themselves.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {[llength [$net getBTerms]] > 1} {
    set bare 1
  }
  if {$bare} {
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$added]
    if {[$bterm getIoType] eq "INPUT"} {
      set inner [odb::dbNet_create $block port_net_$added]
      foreach term [$net getITerms] {
        set pin [$term getMTerm]
        set inst [$term getInst]
        $term disconnect
        [$inst findITerm [$pin getName]] connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # Give the port a net of its own under its name, since a netlist written from the layout
      # merges a net with the port of the same name.
      $bterm disconnect
      if {[$net getName] eq [$bterm getName]} {
        $net rename port_net_$added
      }
      if {[$block findNet [$bterm getName]] ne "NULL"} {
        error "cts: net [$bterm getName] already exists"
      }
      set outer [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
      set net $outer
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  $net setDoNotTouch 1
  incr kept
}
global_connect
puts "cts: $added port buffers added, $kept port nets kept"

# Repair slew, setup and hold on global routes
# Steiner trees miss the detours of nets that cross the SRAM array, so the repairs read a
# global route, with the trunk on M6 and M7 as the route stage has it.
set_global_routing_layer_adjustment $signal_layers 0.0
set congestion_file $reports_dir/5_cts_congestion.rpt
route_globally $congestion_file
report_stage 5_cts_global
record_metrics 5_cts_global

# Slew and load keep a fifth in hand for the routed wires.
global_route -start_incremental
repair_slew 20
repair_corners 10 15
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement
estimate_parasitics -global_routing
report_stage 5_cts
record_metrics 5_cts

write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
