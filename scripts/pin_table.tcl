# Pin and supply tables of the integration notes

source flow/settings.tcl
set def_file [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : "$flow_dir/7_eco.def"}]

# Read every threshold flavour, because repair placed RVT and SLVT cells
read_lef $tech_lef
foreach short {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${short}_1x_220121a.lef
}
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
puts "pin_table: $def_file"

proc um {value} { expr {$value / 1000.0} }
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Groups in the order of the notes, each a list of glob patterns
set groups {
  "commands in"         {cmd_*}
  "commands out"        {be_*}
  "AXI read address"    {axi_ar*}
  "AXI read data"       {axi_r*}
  "AXI write address"   {axi_aw*}
  "AXI write data"      {axi_w*}
  "AXI write response"  {axi_b*}
  "free-list refill"    {fl_*}
  "remap log"           {log_*}
  "APB"                 {apb_*}
  "scan chains"         {scan_in* scan_out*}
  "scan enable"         {scan_en}
  "main clock"          {clk}
  "main reset"          {rst_n}
  "APB clock"           {pclk}
  "APB reset"           {presetn}
}

# Find each signal pin's side, layer and position along its edge
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == 0} {
    set side west; set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east; set position $y
  } elseif {[$box yMin] == 0} {
    set side south; set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set side north; set position $x
  } else {
    error "pin_table: $name is on no edge"
  }
  dict set pins $name [list $side $layer $position]
}

# Write a run of bus bits as one name
proc compress {names} {
  set runs {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && [llength $runs]} {
      lassign [lindex $runs end] last_base first last
      if {$last_base eq $base && $last ne "" && abs($index - $last) == 1} {
        lset runs end [list $base $first $index]
        continue
      }
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend runs [list $base $index $index]
    } else {
      lappend runs [list $name "" ""]
    }
  }
  lmap run $runs {
    lassign $run base first last
    if {$first eq ""} { set base } elseif {$first == $last} { string cat $base "\[$first\]" } else { string cat $base "\[$first:$last\]" }
  }
}

# Write indices as runs, such as 0 to 7, 15, 8 to 14
proc index_runs {indices} {
  set runs {}
  foreach index $indices {
    if {[llength $runs] && $index == [lindex $runs end 1] + 1} {
      lset runs end 1 $index
    } else {
      lappend runs [list $index $index]
    }
  }
  join [lmap run $runs { lassign $run a b; expr {$a == $b ? $a : "$a to $b"} }] ", "
}

# Name pins that come in pairs of one index, such as a scan input and output, as the pair
proc pairs {names} {
  if {[llength $names] % 2} { return "" }
  set indices {}
  foreach {first second} $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $first -> base_a index_a] || ![regexp {^(.*)\[([0-9]+)\]$} $second -> base_b index_b]} {
      return ""
    }
    if {$index_a != $index_b || $base_a eq $base_b} { return "" }
    if {[info exists pair] && $pair ne [list $base_a $base_b]} { return "" }
    set pair [list $base_a $base_b]
    lappend indices $index_a
  }
  lassign $pair base_a base_b
  return "pairs $base_a\[n\], $base_b\[n\] for n = [index_runs $indices]"
}

proc cell {text} { return "     - $text" }

proc step_range {steps} {
  if {![llength $steps]} { return "single pin" }
  set low [tcl::mathfunc::min {*}$steps]
  set high [tcl::mathfunc::max {*}$steps]
  expr {$high - $low < 0.001 ? [format "%.3f" $low] : [format "%.3f to %.3f" $low $high]}
}

# Signal pins
set listed {}
set rows {}
foreach {title patterns} $groups {
  set names {}
  foreach name [dict keys $pins] {
    if {$name in $listed} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  if {![llength $names]} { error "pin_table: no pin in group $title" }
  lappend listed {*}$names
  set sides [lsort -unique [lmap name $names { lindex [dict get $pins $name] 0 }]]
  set layers [lsort -unique [lmap name $names { lindex [dict get $pins $name] 1 }]]
  if {[llength $sides] != 1} { error "pin_table: group $title lies on $sides" }
  set ordered [lsort -real -index 1 [lmap name $names { list $name [lindex [dict get $pins $name] 2] }]]
  set first [lindex $ordered 0 1]
  set last [lindex $ordered end 1]
  set ordered_names [lmap item $ordered { lindex $item 0 }]
  set paired [pairs $ordered_names]
  set within {}
  set between {}
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set step [expr {[lindex $ordered $i 1] - [lindex $ordered $i-1 1]}]
    if {$paired ne "" && $i % 2 == 1} { lappend within $step } else { lappend between $step }
  }
  set pitch [step_range $between]
  if {$paired ne ""} {
    set pitch "[step_range $within] within a pair, [step_range $between] between pairs"
  }
  set along [expr {$sides in {west east} ? "y" : "x"}]
  set direction [expr {$sides in {west east} ? "south to north" : "west to east"}]
  set span [expr {$first == $last ? [format "%s = %.3f" $along $first] : [format "%s = %.3f to %.3f" $along $first $last]}]
  set order [expr {$paired ne "" ? $paired : [join [compress $ordered_names] ", "]}]
  if {[llength $ordered] > 1} { append order ", $direction" }
  lappend rows [list $title $sides [join $layers ", "] [llength $names] $span $pitch $order]
}
set missing [lmap name [dict keys $pins] { if {$name in $listed} continue; set name }]
if {[llength $missing]} { error "pin_table: pins in no group: [lrange $missing 0 9]" }

# Name the layout in the captions
set run_name [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "L5"}]

puts ".. list-table:: Signal pins of run $run_name (generated by scripts/pin_table.tcl)"
puts "   :header-rows: 1"
puts "   :widths: 14 8 7 6 22 13 30"
puts ""
puts "   * - Group"
foreach heading {Side Layer Pins "Position (um)" "Pitch (um)" "Order along the edge"} { puts [cell $heading] }
foreach row $rows {
  puts "   * - [lindex $row 0]"
  foreach value [lrange $row 1 end] { puts [cell $value] }
}
puts ""

# Supply pins: straps of each net by layer
puts ".. list-table:: Supply pins of run $run_name (generated by scripts/pin_table.tcl)"
puts "   :header-rows: 1"
puts "   :widths: 8 8 10 8 10 26 30"
puts ""
puts "   * - Net"
foreach heading {Layer Direction Straps "Width (um)" "Centres (um)" "Extent (um)"} { puts [cell $heading] }
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { error "pin_table: no supply pin $net" }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach layer [lsort [dict keys $shapes]] {
    set boxes [dict get $shapes $layer]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set centres [lsort -real [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}
    }]]
    set widths [lsort -unique [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      format %.3f [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    }]]
    set steps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend steps [format %.3f [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    set steps [lsort -unique $steps]
    if {[llength $steps] > 1} { error "pin_table: $net on $layer has uneven pitch $steps" }
    set axis [expr {$vertical ? "x" : "y"}]
    set other [expr {$vertical ? "y" : "x"}]
    set low [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box [expr {$vertical ? 1 : 0}] }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box [expr {$vertical ? 3 : 2}] }]]
    puts "   * - $net"
    puts [cell $layer]
    puts [cell [expr {$vertical ? "north-south" : "east-west"}]]
    puts [cell [llength $boxes]]
    puts [cell [join $widths ", "]]
    puts [cell [format "%s = %.3f to %.3f, every %s" $axis [lindex $centres 0] [lindex $centres end] [lindex $steps 0]]]
    puts [cell [format "%s = %.3f to %.3f" $other $low $high]]
  }
}
puts ""
puts [format "pin_table: die %.3f x %.3f um, %d signal pins" $die_width $die_height [dict size $pins]]
