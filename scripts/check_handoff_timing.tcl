# Plain timing against sign-off

package require json

# tclsh scripts/check_handoff_timing.tcl REPORT_JSON RESULT...
set report_file [lindex $argv 0]
set result_files [lrange $argv 1 end]
set share 0.02
set corner_names {slow SS typical TT fast FF}
set setup_checks {setup output_setup recovery}
set hold_checks {hold output_hold removal}
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes only the falling
# clock edge through the kit's clock gates, so most registers go untimed in a plain session.
# Sign-off times them with the gates' conditions taken out. That loss is reported, not failed.
set gated_modes {shift}
puts "check: plain timing of [llength $result_files] sessions against $report_file"

set failures 0
proc result {item ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check: plain timing FAIL, $failures items failed"
    exit 1
  }
  puts "check: plain timing PASS"
  exit 0
}

# Read the sign-off report
# Its slack items read like "0.083256 ns (at least 0), FROM to TO"; any other form fails.
if {[catch {
  set handle [open $report_file]
  set report [json::json2dict [read $handle]]
  close $handle
  set items [dict get $report checks slack items]
} message]} {
  result "reference" 0 "cannot read the slack items of $report_file: $message"
  finish
}
set reference {}
foreach item $items {
  set name [dict get $item name]
  if {![regexp {^([a-z_]+)/([a-z]+)/([A-Z]+)$} $name -> check mode tag]
      || $check ni [concat $setup_checks $hold_checks]} {
    continue
  }
  if {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\M} [dict get $item text] -> slack]} {
    result "reference" 0 "$name has no slack in: [dict get $item text]"
    continue
  }
  dict set reference $mode $tag $check [expr {$slack * 1000.0}]
}
set verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "none"}]
result "reference" [expr {[dict size $reference] > 0}] "[llength $items] slack items, sign-off verdict $verdict"

# Compare each session with the report
# The tolerance is the record's, a share of the mode's clk period.
proc worst_of {values checks} {
  set found {}
  foreach check $checks {
    if {[dict exists $values $check]} {
      lappend found [dict get $values $check]
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

foreach file $result_files {
  if {[catch {
    set handle [open $file]
    set session [read $handle]
    close $handle
    set mode [dict get $session mode]
    set corner [dict get $session corner]
    set checks [dict get $session checks]
    set period [dict get $session period]
    set registers [dict get $session registers]
    set unclocked [dict get $session unclocked]
  } message]} {
    result "session [file tail $file]" 0 "cannot read it: $message"
    continue
  }
  set tag [dict get $corner_names $corner]
  set item "$mode $corner"
  if {![dict exists $reference $mode $tag]} {
    result $item 0 "sign-off has no slack items for $mode/$tag"
    continue
  }
  set signed [dict get $reference $mode $tag]
  set tolerance [expr {$share * $period}]

  set clocked "[expr {$registers - $unclocked}] of $registers rising-edge registers get a rising clock edge"
  if {$unclocked && $mode in $gated_modes} {
    puts "NOTE $item clocked registers: $clocked, the others are untimed here and timed by sign-off"
  } else {
    result "$item clocked registers" [expr {$registers > 0 && !$unclocked}] $clocked
  }

  foreach {side names} [list setup $setup_checks hold $hold_checks] {
    set plain [worst_of $checks $names]
    set signoff [worst_of $signed $names]
    if {$plain eq "" || $signoff eq ""} {
      result "$item worst $side" 0 "no $side slack, plain [expr {$plain eq "" ? "none" : $plain}], sign-off [expr {$signoff eq "" ? "none" : $signoff}]"
      continue
    }
    set difference [expr {$plain - $signoff}]
    result "$item worst $side" [expr {abs($difference) <= $tolerance}] \
      [format "plain %.1f ps, sign-off %.1f ps, difference %+.1f ps (at most %.1f)" $plain $signoff $difference $tolerance]
  }

  # Every check that sign-off reports must be timed alike
  dict for {check signoff} $signed {
    if {![dict exists $checks $check]} {
      result "$item $check" 0 [format "sign-off %.1f ps, none in the plain session" $signoff]
      continue
    }
    set plain [dict get $checks $check]
    set difference [expr {$plain - $signoff}]
    result "$item $check" [expr {abs($difference) <= $tolerance}] \
      [format "plain %.1f ps, sign-off %.1f ps, difference %+.1f ps" $plain $signoff $difference]
  }
}
finish
