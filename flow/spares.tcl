# Spare cells

source [file join [file dirname [info script]] session.tcl]
source flow/checks.tcl
open_checkpoint 4_place slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is in the layout already"
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Cells of a group, west to east
# The kit has no mux cell, so the AO22 makes a 2-input mux with the group's inverter on its select.
set group_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set group_width 0
dict for {kind master_name} $group_kinds {
  incr group_width [[$db findMaster $master_name] getWidth]
}

# Keep groups off the macros and their halos
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set keep_x [expr {round($halo * $dbu) + $group_width / 2}]
set keep_y [expr {round($halo * $dbu) + $row_height / 2}]
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
      [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
  }
}

proc is_free {x y} {
  global core keep_x keep_y keep_outs
  if {$x - $keep_x < [$core xMin] || $x + $keep_x > [$core xMax] ||
      $y - $keep_y < [$core yMin] || $y + $keep_y > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 0
    }
  }
  return 1
}

# Find the admission and scoreboard logic
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_decide.* [$inst getName]] || [string match u_scoreboard.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set logic_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
puts [format "spares: admission and scoreboard logic, %d cells, centroid (%.1f %.1f), box (%.1f %.1f) to (%.1f %.1f) um" \
  [llength $xs] {*}[lmap value [concat $centroid $logic_box] { expr {$value / double($dbu)} }]]

# Find the free point of a box nearest its centre
proc free_point_in {x_min y_min x_max y_max step} {
  set centre_x [expr {($x_min + $x_max) / 2}]
  set centre_y [expr {($y_min + $y_max) / 2}]
  set best {}
  set best_distance {}
  for {set dx [expr {($x_min - $centre_x) / $step * $step}]} {$centre_x + $dx <= $x_max} {incr dx $step} {
    for {set dy [expr {($y_min - $centre_y) / $step * $step}]} {$centre_y + $dy <= $y_max} {incr dy $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {($best_distance eq {} || $distance < $best_distance) && [is_free [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]} {
        set best [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Put a group in each cell of the grid
# A group goes to the free point nearest its cell's centre, so a cell whose centre lies on a macro
# still gets one in the channel or strip beside it. Ten columns by seven rows give about 1% of
# the function's cells.
set columns 10
set rows 7
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
set step [expr {round($dbu)}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $pitch_x}]
    set y [expr {[$core yMin] + $row * $pitch_y}]
    set point [free_point_in $x $y [expr {$x + $pitch_x}] [expr {$y + $pitch_y}] $step]
    if {$point ne {}} {
      lappend points $point
    }
  }
}
set grid_groups [llength $points]

# Add a group at each inner corner of the grid over the admission and scoreboard logic
lassign $logic_box logic_x_min logic_y_min logic_x_max logic_y_max
for {set column 1} {$column < $columns} {incr column} {
  for {set row 1} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $pitch_x}]
    set y [expr {[$core yMin] + $row * $pitch_y}]
    if {$x >= $logic_x_min && $x <= $logic_x_max && $y >= $logic_y_min && $y <= $logic_y_max && [is_free $x $y]} {
      lappend points [list $x $y]
    }
  }
}
puts [format "spares: grid of %d x %d at %.2f x %.2f um, %d groups on it and %d more over the logic" \
  $columns $rows [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] \
  $grid_groups [expr {[llength $points] - $grid_groups}]]

# Find the registers behind each clock gate of clk
# Gates that clock an SRAM are left out, since the tree stage takes those apart.
set clock_net [[$block findBTerm clk] getNet]
set gated_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set locations {}
  set macro 0
  foreach term [$gated_net getITerms] {
    set load [$term getInst]
    if {[$term isOutputSignal]} {
      continue
    } elseif {[[$load getMaster] isBlock]} {
      set macro 1
    } else {
      lappend locations [$load getLocation]
    }
  }
  if {!$macro && [llength $locations]} {
    dict set gated_registers [$gated_net getName] $locations
  }
}
puts "spares: [dict size $gated_registers] clock gates of clk clock registers alone"

proc nearest_gated_net {x y} {
  global gated_registers
  set best {}
  set best_distance {}
  dict for {net locations} $gated_registers {
    foreach location $locations {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Build the groups, numbered south to north and west to east
# Every input is tied low by the group's own tie cell. The flip-flop takes the gated clock of the
# register nearest it, ahead of the tree, so that the tree builder gives it a leaf and it is timed
# like any register, but it takes no edge while that gate is shut, as every gate is while the
# block idles. The flip-flop is left free of dont_touch, because the tree builder cannot connect
# a cell that has it.
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
set gate_distances {}
set targets {}
set index 0
foreach point $points {
  lassign $point x y
  set group [format g%02d $index]
  # A net named as a cell stops sign-off's netlist reader, so the tie net is named apart.
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set cell_x [expr {[$core xMin] + ($x - $group_width / 2 - [$core xMin]) / $site_width * $site_width}]
  set cell_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  dict for {kind master_name} $group_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$term getMTerm] getName] eq "CLK"} {
        lassign [nearest_gated_net $cell_x $cell_y] net_name distance
        $term connect [$block findNet $net_name]
        lappend gate_distances $distance
      } elseif {[$term isInputSignal] || $kind eq "tie"} {
        $term connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [list $cell_x $cell_y]
    incr cell_x [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  incr index
}

puts [format "spares: each flip-flop on the gated clock of the nearest register, at most %.2f um away" \
  [expr {[tcl::mathfunc::max {*}$gate_distances] / double($dbu)}]]

# Legalize the spares alone
# Every cell that stood before is LOCKED around legalization and gets its own status back after it.
dict for {name record} $before {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name record} $before {
  [$block findInst $name] setPlacementStatus [lindex $record 3]
}
check_placement -verbose -report_file_name $reports_dir/4_spares_placement.rpt
global_connect
check_supply_pins

# Measure how far legalization moved the spares
set largest 0
set total 0
dict for {name target} $targets {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  set largest [expr {max($largest, $distance)}]
  incr total $distance
}
puts [format "spares: legalization moved each spare by %.2f um on average, at most %.2f um" \
  [expr {$total / double([dict size $targets]) / $dbu}] [expr {$largest / double($dbu)}]]

# Check that the cells that stood are unchanged
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  incr kept
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    puts "spares: $name changed"
    incr changed
  }
}
if {$changed || $kept != [dict size $before]} {
  error "spares: $changed cells that stood have changed, and $kept of [dict size $before] are left"
}
puts "spares: all $kept cells that stood are in place, unchanged"

# Check that the spare flip-flops are clocked and constrained
check_constraints $reports_dir/4_spares_setup.rpt

# Count the spares
set cells 0
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_(.+)$} [$inst getName] -> kind]} {
    dict incr counts $kind
    incr cells
  }
}
puts "spares: [llength $points] groups, $cells cells ([dict get $counts flop] flip-flops)"
puts "spares: [join [lmap kind [dict keys $group_kinds] { string cat "$kind " [dict get $counts $kind] }] {, }]"

write_db $results_dir/4_spares.odb
write_def $results_dir/4_spares.def
