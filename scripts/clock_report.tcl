# Clock report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow session.tcl]

# Take the corner, the checkpoint and the limits
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set skew_limit 80.0
set insertion_limit 350.0
# least slack of an SRAM gate's enable against the gate's clock, setup and hold
set gating_margin 0.0
if {[info exists ::env(LIMITS)]} {
  puts "clock_report: limits from $::env(LIMITS)"
  source $::env(LIMITS)
}
puts "clock_report: $stage at the $corner corner"

# Read the layout with its parasitics
open_checkpoint $stage [list $corner]
set spef $results_dir/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set block [ord::get_db_block]

# A bad input for this check may edit the layout in memory here
if {[info exists ::env(EDIT)]} {
  puts "clock_report: layout edited by $::env(EDIT)"
  source $::env(EDIT)
}

# Sort the clock pins into flip-flops and SRAMs
set sram_pins {}
set flop_pins {}
foreach pin [get_pins -hierarchical */*] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {![llength $flop_pins] || ![llength $sram_pins]} {
  puts "clock_report: FAIL, found [llength $flop_pins] flip-flop and [llength $sram_pins] SRAM clock pins"
  exit 1
}

# Measure arrivals late, at the rising edge
proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return {}
  }
  return $value
}

# A run on other limits or an edited layout writes a report of its own, so the stage's report is kept
set report_name clock_${stage}_$corner
foreach name {LIMITS EDIT} {
  if {[info exists ::env($name)]} {
    append report_name _[file rootname [file tail $::env($name)]]
  }
}
set report_file $reports_dir/$report_name.rpt
set report [open $report_file w]
puts $report "Clock report of $stage at the $corner corner, parasitics $parasitics"
puts $report "Arrivals are late, with the SDC's derates, from the clock port's edge.\n"
set failures {}
set unclocked 0

# Measure skew and insertion over the flip-flops of each clock
foreach clock {clk pclk} {
  set latest {}
  set earliest {}
  set count 0
  foreach pin $flop_pins {
    if {[lsearch -exact [clock_of $pin] $clock] < 0} {
      continue
    }
    set value [arrival $pin]
    if {$value eq {}} {
      incr unclocked
      continue
    }
    incr count
    if {$latest eq {} || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
    if {$earliest eq {} || $value < [lindex $earliest 0]} {
      set earliest [list $value [get_full_name $pin]]
    }
  }
  if {!$count} {
    lappend failures "no flip-flop on $clock"
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "%-5s %6d flip-flops  earliest %6.1f ps  %s" $clock $count {*}$earliest]
  puts $report [format "%-5s %6s             latest   %6.1f ps  %s" $clock "" {*}$latest]
  puts $report [format "%-5s skew %6.1f ps (limit %.0f)  insertion %6.1f ps (limit %.0f)\n" \
    $clock $skew $skew_limit [lindex $latest 0] $insertion_limit]
  puts "clock_report: $clock skew [format %.1f $skew] ps, insertion [format %.1f [lindex $latest 0]] ps"
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.1f $skew] ps"
  }
  if {[lindex $latest 0] > $insertion_limit} {
    lappend failures "$clock insertion [format %.1f [lindex $latest 0]] ps at [lindex $latest 1]"
  }
}
if {$unclocked} {
  lappend failures "$unclocked flip-flop clock pins with no clock arrival"
}

# List each SRAM's insertion
puts $report "SRAM clock pins"
puts $report [format "%-44s %-20s %-28s %10s" "pin" "master" "net" "insertion"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set value [arrival $pin]
  set net [[$inst findITerm [get_name $pin]] getNet]
  if {$value eq {}} {
    lappend failures "no clock arrival at [get_full_name $pin]"
    set shown "none"
  } else {
    set shown [format "%.1f ps" $value]
    if {$value > $insertion_limit} {
      lappend failures "insertion $shown at [get_full_name $pin]"
    }
  }
  puts $report [format "%-44s %-20s %-28s %10s" [get_full_name $pin] [[$inst getMaster] getName] [$net getName] $shown]
}

# List each SRAM's own clock gate
# Every SRAM clock pin must be driven by a clock gate that drives nothing else. The gate's
# enable is timed against the gate's own clock arrival: its setup and hold slack at this corner
# are listed, and a negative one fails.
proc sram_gate_of {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver NULL
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]] || $loads != 1} {
    return NULL
  }
  return $driver
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc slack_text {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return "none"
  }
  return [format "%.1f" $value]
}

puts $report "\nSRAM clock gates"
puts $report "Each SRAM's gate, the gate's clock arrival, the SRAM's insertion, the gate's enable net and the"
puts $report "slack of that enable against the gate's clock (setup and hold, ps).\n"
puts $report [format "%-52s %-20s %9s %9s %8s %8s  %s" "SRAM" "gate master" "gate in" "SRAM in" "setup" "hold" "enable net"]
set gate_enable_pins {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set gate [sram_gate_of $inst]
  if {$gate eq "NULL"} {
    lappend failures "[plain_name [$inst getName]] is not behind a clock gate of its own"
    puts $report [format "%-52s %s" [plain_name [$inst getName]] "no gate of its own"]
    continue
  }
  set enable_pin [get_pins [$gate getName]/ENA]
  lappend gate_enable_pins $enable_pin
  set gate_in [arrival [get_pins [$gate getName]/CLK]]
  set sram_in [arrival $pin]
  set setup [get_property $enable_pin slack_max]
  set hold [get_property $enable_pin slack_min]
  foreach {kind value} [list setup $setup hold $hold] {
    if {[slack_text $value] eq "none"} {
      lappend failures "no $kind check on [plain_name [$gate getName]]/ENA"
    } elseif {$value < $gating_margin} {
      lappend failures "[plain_name [$gate getName]]/ENA misses $kind by [format %.1f [expr {$gating_margin - $value}]] ps"
    }
  }
  set enable_net [[$gate findITerm ENA] getNet]
  puts $report [format "%-52s %-20s %9s %9s %8s %8s  %s" [plain_name [$inst getName]] [[$gate getMaster] getName] \
    [expr {$gate_in eq {} ? "none" : [format %.1f $gate_in]}] [expr {$sram_in eq {} ? "none" : [format %.1f $sram_in]}] \
    [slack_text $setup] [slack_text $hold] [expr {$enable_net eq "NULL" ? "none" : [$enable_net getName]}]]
}

# The worst paths of the gating checks and of the SRAMs' outputs, in a file of their own
set paths_file $reports_dir/${report_name}_sram_paths.rpt
set handle [open $paths_file w]
puts $handle "Worst paths of the SRAM gates' enables and of the SRAMs' outputs, $stage at the $corner corner"
close $handle
set path_reports [list \
  "Worst setup path into an SRAM gate's enable" -to $gate_enable_pins max \
  "Worst hold path into an SRAM gate's enable" -to $gate_enable_pins min \
  "Worst hold path from an SRAM's output" -from $sram_pins min \
  "Worst setup path from an SRAM's output" -from $sram_pins max]
foreach {title direction pins delay} $path_reports {
  if {![llength $pins]} {
    continue
  }
  set handle [open $paths_file a]
  puts $handle "\n$title"
  close $handle
  sta::redirect_file_append_begin $paths_file
  report_checks $direction $pins -path_delay $delay -format full_clock_expanded -digits 1
  sta::redirect_file_end
}
puts $report "\nThe worst paths of the gates' enables and of the SRAMs' outputs are in [file tail $paths_file]."

# Trace the gating structure
# A gate's fan-out is counted through the tree's buffers down to flip-flops and SRAMs. Its
# enable's source is the first logic cell or register behind the buffers, followed by the
# registers and ports that the enable logic starts from.
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc gated_sinks {net} {
  set todo [list $net]
  set sinks 0
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_repeater [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  return $sinks
}

proc enable_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      if {[llength [$net getBTerms]]} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unresolved"
}

puts $report "\nClock gates"
puts $report [format "%-56s %-20s %8s %10s  %s" "gate" "master" "fan-out" "clock in" "enable source"]
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gates
  set out [$inst findITerm GCLK]
  set fanout [expr {[$out getNet] == "NULL" ? 0 : [gated_sinks [$out getNet]]}]
  set clock_in [arrival [get_pins [$inst getName]/CLK]]
  set clock_in [expr {$clock_in eq {} ? "none" : [format "%.1f ps" $clock_in]}]
  set enable [enable_source [[$inst findITerm ENA] getNet]]
  set starts [get_fanin -to [get_pins [$inst getName]/ENA] -flat -startpoints_only]
  set sources [lsort -unique [lmap pin $starts {regsub {/[^/]+$} [get_full_name $pin] {}}]]
  append enable ", from [llength $sources]: [join [lrange $sources 0 2] {, }]"
  if {[llength $sources] > 3} {
    append enable ", ..."
  }
  puts $report [format "%-56s %-20s %8d %10s  %s" [plain_name [$inst getName]] $master $fanout $clock_in $enable]
  if {!$fanout} {
    lappend failures "clock gate [plain_name [$inst getName]] drives nothing"
  }
}
puts $report "\n$gates clock gates"

# Give the verdict
if {[llength $failures]} {
  puts $report "\nFAIL"
  foreach failure $failures {
    puts $report "  $failure"
    puts "clock_report: FAIL $failure"
  }
  close $report
  puts "clock_report: report in $report_file"
  exit 1
}
puts $report "\nPASS"
close $report
puts "clock_report: PASS at the $corner corner, report in $report_file"
