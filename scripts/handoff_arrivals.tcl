# Clock arrivals of the hand-off constraints

source [file join [file dirname [file dirname [file normalize [info script]]]] flow session.tcl]

set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef_file $::env(HANDOFF_SPEF)
set def_file $::env(HANDOFF_DEF)
set flow_sdc constraints/${top}_$mode.sdc
puts "arrivals: $step, $mode mode at the $corner corner"

# Read the signed-off layout at one corner
# The layout is read from its DEF, as sign-off reads it, and each corner has a session of its
# own, so that the reference register is chosen from that corner's arrivals alone.
read_lef $tech_lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $macro_lefs {
  read_lef $file
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_def $def_file
read_spef $spef_file

# Worst slack of the paths through each port
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    foreach side {max min} {
      dict set slacks "$name $side" [get_property $port slack_$side]
    }
  }
  return $slacks
}

proc finite {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc worst_slacks {} {
  format "setup %.4f ps, hold %.4f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Measure the arrival at the reference registers
# The flow's constraints place the port budgets at the register that sign-off's helper picks
# near the mean arrival. Its early and late arrival of the clock's rising edge are written out.
if {$step eq "measure"} {
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  # Read the parasitics again, because the timer keeps the reduced nets of the arrival query.
  read_spef $spef_file
  puts "arrivals: flow constraints give [worst_slacks]"

  set row [dict create mode $mode corner $corner]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    if {[dict exists $row clocks $clock]} {
      error "arrivals: $clock has more than one reference register"
    }
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $report -> early late]} {
      error "arrivals: no rising arrival of $clock at [get_full_name $pin] in: $report"
    }
    dict set row clocks $clock [dict create pin [get_full_name $pin] early $early late $late]
    puts [format "arrivals: %s at %s, early %.6f ps, late %.6f ps" $clock [get_full_name $pin] $early $late]
  }
  if {![dict exists $row clocks]} {
    error "arrivals: $flow_sdc placed no port budget at a reference register"
  }

  set handle [open $::env(HANDOFF_ARRIVALS) w]
  puts $handle $row
  close $handle
  puts "arrivals: wrote $::env(HANDOFF_ARRIVALS)"
  exit
}

# Compare the port slacks of both constraints
# The generated constraints are read first and the flow's on top of them: the flow's port
# delays with a reference pin then replace the plain ones, whereas the reverse would delete
# delays with a reference pin, which OpenSTA does not survive.
if {$step ne "compare"} {
  error "arrivals: no step $step"
}
set tolerance 0.1
set handoff_sdc $::env(HANDOFF_SDC)

set ::barwing_cow_corner $corner
read_sdc $handoff_sdc
read_spef $spef_file
set generated [port_slacks]
puts "arrivals: $handoff_sdc gives [worst_slacks]"

unset ::barwing_cow_corner
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $spef_file
set flow [port_slacks]
puts "arrivals: $flow_sdc gives [worst_slacks]"
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "arrivals: $flow_sdc placed no port budget at a reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "arrivals: $flow_sdc places [lindex [split $key ,] 0] budgets at [get_full_name $::clock_arrival::chosen($key)]"
}

set largest 0.0
set timed 0
set where "none"
set compared 0
set unequal {}
dict for {key slack} $flow {
  set other [dict get $generated $key]
  if {$slack eq $other} {
    incr compared
    if {[finite $slack]} {
      incr timed
    }
    continue
  }
  if {![finite $slack] || ![finite $other]} {
    lappend unequal "$key $other against $slack"
    continue
  }
  incr timed
  set difference [expr {abs($slack - $other)}]
  if {$difference > $largest} {
    set largest $difference
    set where $key
  }
  if {$difference > $tolerance} {
    lappend unequal [format "%s %.4f against %.4f" $key $other $slack]
  }
  incr compared
}
set verdict [expr {[llength $unequal] || !$timed ? "FAIL" : "PASS"}]
puts [format "%s sdc %s %s: %d port slacks, %d of them timed, largest difference %.6f ps (%s), %d over %.1f ps" \
  $verdict $mode $corner $compared $timed $largest $where [llength $unequal] $tolerance]
foreach line [lrange $unequal 0 9] {
  puts "arrivals: differs at $line"
}
if {$verdict ne "PASS"} {
  exit 1
}
