# Plain timing of the hand-off views

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(HANDOFF_LIB_DIR)
set netlist_file $::env(HANDOFF_NETLIST)
set spef_file $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set result_file $::env(HANDOFF_RESULT)
set top barwing_cow
puts "timing: $mode mode at the $corner corner, [file tail $sdc_file]"

proc fail {item message} {
  puts "FAIL $item: $message"
  exit 1
}

# Look for sourced files
# A hand-off SDC must stand alone, so one that sources a file fails at once with the line.
set line_number 0
set handle [open $sdc_file]
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*source\s+(.*)$} $line -> sourced]} {
    fail "sdc" "[file tail $sdc_file] line $line_number sources $sourced, which a timer outside this project does not have"
  }
}
close $handle

# Find the kit's Liberty of the cells in the netlist
# The Vt flavours and SRAMs are the ones the netlist instantiates, at this corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $netlist]]
set srams [lsort -unique [regexp -all -inline {\mfakeram\w*} $netlist]]
set libraries {}
foreach flavour $flavours {
  set vt [dict get {_ASAP7_75t_L LVT _ASAP7_75t_SL SLVT _ASAP7_75t_R RVT} $flavour]
  foreach group {INVBUF AO OA SIMPLE} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2\[12\]*.lib.gz]]
  }
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2\[12\]*.lib]
}
foreach sram $srams {
  lappend libraries $lib_dir/$sram.lib
}
unset netlist

# Read the views
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist_file
link_design $top
set unlinked 0
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq ""} {
    incr unlinked
  }
}
if {$unlinked} {
  fail "netlist" "$unlinked instances have no Liberty cell"
}
read_spef $spef_file
puts "timing: read [llength $libraries] Liberty files ([llength $flavours] flavours and [llength $srams] SRAMs), [file tail $netlist_file], [file tail $spef_file]"

# Read the constraints on their own
# The SDC is read after the views, with source disabled, so that any call of a file or of a
# command that only the flow defines fails.
rename ::source ::handoff_source
proc ::source {args} {
  error "the constraints source [lindex $args end], which a timer outside this project does not have"
}
set ::barwing_cow_corner $corner
set status [catch {read_sdc $sdc_file} message]
rename ::source ""
rename ::handoff_source ::source
if {$status} {
  fail "sdc" "[file tail $sdc_file] could not be read: $message"
}

# Count the registers that no active clock edge reaches
# OpenSTA disables a clock gate's rising arc once its SE pin is held at 1 by the kit's
# conditions, so a gated register can see the falling edge of its clock alone.
set registers 0
set unclocked 0
foreach clock [all_clocks] {
  set label [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    incr registers
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp "\\($label \\^\\) r \[-0-9\]" $text]} {
      incr unclocked
    }
  }
}
puts "timing: $unclocked of $registers rising-edge registers get no rising clock edge"

# Take the worst slack of each check
set period [get_property [get_clocks clk] period]
set worst {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
  set role [string map {" " _} [$path_end check_role]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
    dict set worst $role $slack
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: worst setup %.2f ps, worst hold %.2f ps, clk period %.1f ps" $setup $hold $period]
dict for {role slack} $worst {
  puts [format "timing: %-13s %.2f ps" $role $slack]
}

set handle [open $result_file w]
puts $handle [dict create mode $mode corner $corner period $period setup $setup hold $hold checks $worst \
  registers $registers unclocked $unclocked]
close $handle
puts "timing: wrote [file tail $result_file]"
