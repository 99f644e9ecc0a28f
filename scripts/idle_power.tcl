# Standard-cell power of the workload windows

source flow/settings.tcl
set_thread_count $threads

set layout $::env(POWER_LAYOUT)
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity_dir $::env(POWER_DIR)
set windows {busy idle}

# Read the cell views of every flavour
read_lef $tech_lef
foreach short {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${short}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the typical timing views
# Power is taken at the typical corner (TT, 0.7 V, 25 C), the only one that the SRAM views
# have, and every flavour is read because repairs may have used any of them.
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Take a routed layout as its netlist and extracted wires, a placed one as DEF
if {$spef_file ne ""} {
  read_verilog $layout.v
  link_design $top
} else {
  read_def $layout.def
}
puts "idle_power: layout [file tail $layout], [llength [get_cells *]] cells"

# Read the constraints
# The placed layout has ideal clocks, and every later one a built tree.
set ::clock_tree_built [expr {[file tail $layout] ne "4_place"}]
read_sdc $sdc_func

# Take the wires
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "idle_power: wires from $spef_file"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "idle_power: wires estimated from placement"
}

# Find one group's line in the power report
proc group_power {report group} {
  foreach line [split $report "\n"] {
    if {[regexp "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> internal switching leakage total]} {
      return [list $internal $switching $leakage $total]
    }
  }
  error "idle_power: FAIL, no $group line in the power report"
}

set clock [get_clocks clk]
set nets [get_nets *]
set figures [dict create]
foreach window $windows {

  # Read the window's net activities
  set file $activity_dir/$window.activity
  set handle [open $file]
  set activity [dict create]
  while {[gets $handle line] >= 0} {
    if {![string match #* $line]} {
      dict set activity [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  puts "idle_power: $window window of [dict get $activity cycles] cycles from $file"

  # Annotate every pin of each net
  # The tool keeps its own clock activity on the ungated tree and takes these values on the
  # gated branches and everywhere else.
  set annotated 0
  set missing {}
  foreach net $nets {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] toggles duty
    set_power_activity -pins $pins -activity $toggles -duty $duty -clock $clock
    incr annotated
  }
  puts "idle_power: $window window annotates $annotated nets, [llength $missing] not simulated"
  if {[llength $missing]} {
    error "idle_power: FAIL, nets without activity: [lrange $missing 0 9]"
  }

  # Report the window
  set report_file $activity_dir/${window}_power.rpt
  report_power -digits 6 > $report_file
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  puts $report

  foreach group {Sequential Combinational Clock Macro} {
    lassign [group_power $report $group] internal switching leakage total
    dict set figures $window $group [expr {1e3 * $total}]
    dict set figures $window ${group}_leakage [expr {1e3 * $leakage}]
  }
}

# Write the figures
# Standard cells are the sequential, combinational and clock groups. The SRAM macros, and the
# nets that their outputs drive, are left out.
set handle [open $activity_dir/figures.tcl w]
puts $handle "# Power of the workload windows in mW, written by scripts/idle_power.tcl"
puts $handle "set layout [file tail $layout]"
puts $handle "set wires [expr {$spef_file ne "" ? "extracted" : "estimated"}]"
foreach window $windows {
  set row [dict get $figures $window]
  set std_cells [expr {[dict get $row Sequential] + [dict get $row Combinational] + [dict get $row Clock]}]
  set leakage [expr {[dict get $row Sequential_leakage] + [dict get $row Combinational_leakage] \
    + [dict get $row Clock_leakage]}]
  puts $handle [format "set %s_std_cells %.6f" $window $std_cells]
  puts $handle [format "set %s_sequential %.6f" $window [dict get $row Sequential]]
  puts $handle [format "set %s_combinational %.6f" $window [dict get $row Combinational]]
  puts $handle [format "set %s_clock %.6f" $window [dict get $row Clock]]
  puts $handle [format "set %s_leakage %.6f" $window $leakage]
  puts $handle [format "set %s_macros %.6f" $window [dict get $row Macro]]
}
close $handle
puts "idle_power: figures in $activity_dir/figures.tcl"
