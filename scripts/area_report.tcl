# Area report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow session.tcl]

# Take the checkpoint and the limits
# The outline is snapped to the macro grid, so the starting utilization may miss the plan by a
# fraction of a point.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set hold_limit_pct 10.0
set slvt_limit_pct 25.0
set start_tolerance_pct 1.0
if {[info exists ::env(LIMITS)]} {
  puts "area_report: limits from $::env(LIMITS)"
  source $::env(LIMITS)
}

# Hold repair names its cells hold<N>, in the tree stage, at global routing and in an ECO alike.
set hold_pattern {^hold[0-9]+$}

# Spare cells are counted apart, so that the shares and counts below are the function's.
set spare_pattern {^spare_}

proc is_physical {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}

# Sum the areas of one checkpoint
proc measure {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set figures [dict create core [expr {[$core dx] / $dbu * [$core dy] / $dbu}] \
    cells 0 cell_area 0.0 taps 0.0 macros 0.0 slvt 0 rvt 0 hold 0 hold_area 0.0 spares 0 spare_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
      continue
    }
    if {[is_physical $name]} {
      continue
    }
    if {[regexp $::spare_pattern [$inst getName]]} {
      dict incr figures spares
      dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr figures slvt
    } elseif {[string match *_ASAP7_75t_R $name]} {
      dict incr figures rvt
    }
    if {[regexp $::hold_pattern [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures spare_area] \
    + [dict get $figures taps] + [dict get $figures macros]) / [dict get $figures core]}]
  return $figures
}

# Read the layout without timing views
puts "area_report: reading $stage"
if {![file exists $results_dir/$stage.odb]} {
  puts "area_report: FAIL, no checkpoint $stage"
  exit 1
}
read_db $results_dir/$stage.odb
set figures [measure [ord::get_db_block]]

set failures {}
# A run on other limits writes a report of its own, so the stage's report is kept
set report_name area_$stage
if {[info exists ::env(LIMITS)]} {
  append report_name _[file rootname [file tail $::env(LIMITS)]]
}
set report_file $reports_dir/$report_name.rpt
set report [open $report_file w]
puts $report "Area report of $stage\n"
puts $report [format "%-34s %12.1f um2" "core" [dict get $figures core]]
puts $report [format "%-34s %12.1f um2" "macros" [dict get $figures macros]]
puts $report [format "%-34s %12.1f um2" "taps" [dict get $figures taps]]
puts $report [format "%-34s %12.1f um2  %d cells" "standard cells" [dict get $figures cell_area] [dict get $figures cells]]
puts $report [format "%-34s %12.1f um2  %d cells" "spare cells" [dict get $figures spare_area] [dict get $figures spares]]
puts [format "area_report: spare cells %d (area %.1f um2)" [dict get $figures spares] [dict get $figures spare_area]]
puts $report [format "%-34s %12.1f %%" "utilization" [dict get $figures utilization]]

# Check the starting outline
# The outline holds the synthesized standard cells, the taps and the macros at the planned
# utilization, so that figure is measured on this core.
set start_pct [expr {100.0 * ($std_cell_area + [dict get $figures taps] + [dict get $figures macros]) \
  / [dict get $figures core]}]
set planned_pct [expr {100.0 * $utilization}]
puts $report [format "%-34s %12.1f %% (planned %.0f %%, within %.1f points)" \
  "starting utilization" $start_pct $planned_pct $start_tolerance_pct]
puts $report [format "%-34s %12.1f points" "growth since the start" [expr {[dict get $figures utilization] - $start_pct}]]
if {abs($start_pct - $planned_pct) > $start_tolerance_pct} {
  lappend failures [format "the outline holds the synthesized cells at %.1f %%, not the planned %.0f %%" \
    $start_pct $planned_pct]
}

# Check hold buffers and SLVT
set hold_pct [expr {100.0 * [dict get $figures hold_area] / [dict get $figures cell_area]}]
set slvt_pct [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
puts $report [format "%-34s %12.1f um2  %d cells, %.2f %% of standard-cell area (limit %.0f %%)" \
  "hold buffers" [dict get $figures hold_area] [dict get $figures hold] $hold_pct $hold_limit_pct]
puts $report [format "%-34s %12d cells, %.2f %% of cells (limit %.0f %%)" \
  "SLVT" [dict get $figures slvt] $slvt_pct $slvt_limit_pct]
puts $report [format "%-34s %12d cells" "RVT" [dict get $figures rvt]]
if {![dict get $figures hold]} {
  lappend failures "no cell matches the hold repair's names"
}
if {$hold_pct >= $hold_limit_pct} {
  lappend failures [format "hold buffers take %.2f %% of standard-cell area" $hold_pct]
}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT is %.2f %% of cells" $slvt_pct]
}

# Give the verdict
if {[llength $failures]} {
  puts $report "\nFAIL"
  foreach failure $failures {
    puts $report "  $failure"
    puts "area_report: FAIL $failure"
  }
  close $report
  puts "area_report: report in $report_file"
  exit 1
}
puts $report "\nPASS"
close $report
puts "area_report: PASS for $stage, report in $report_file"
