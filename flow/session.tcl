# Backend session

set project_dir [file dirname [file dirname [file normalize [info script]]]]
cd $project_dir
source flow/settings.tcl

set results_dir $project_dir/$build_dir/flow
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Tool hooks
# Steps that only the installed place-and-route tool offers stand in tools/ and are skipped
# where that file is missing.
set hook_file $project_dir/tools/backend_hooks.tcl
if {[file exists $hook_file]} {
  source $hook_file
}

proc run_hook {name args} {
  if {[llength [info procs hook_$name]]} {
    puts "hook: $name"
    hook_$name {*}$args
  }
}

# Vt flavours and corners of the kit
set vt_tags {LVT L SLVT SL RVT R}
set corner_tags {slow SS typical TT fast FF}

proc corner_libraries {corner} {
  global lib_dir vt_tags corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach {vt short} $vt_tags {
    foreach group {INVBUF AO OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2[12]*.lib.gz]]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return [concat $files $::macro_libs]
}

# Scenes of the repairs
# Functional mode at the slow and fast corners, and scan shift at the fast corner, where the
# chains' short paths need hold repair too.
set scenes {slow func slow fast func fast shift_fast shift fast}

proc read_constraints {} {
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
}

proc open_checkpoint {stage corners} {
  global platform_dir results_dir vt_tags scenes

  read_db $results_dir/$stage.odb

  # Add the cell flavours that placement did not read
  # Synthesis and placement use LVT alone, and repairs need the SLVT and RVT layouts too.
  foreach {vt short} $vt_tags {
    if {[[ord::get_db] findMaster INVx2_ASAP7_75t_$short] eq "NULL"} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${short}_1x_220121a.lef
    }
  }

  # Read the timing views and the constraints
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
  # The checkpoints of placement and of the spare cells come before the tree
  set ::clock_tree_built [expr {$stage ni {4_place 4_spares}}]
  if {[llength $corners] > 1} {
    read_constraints
    foreach {scene mode corner} $scenes {
      define_scene $scene -mode $mode -liberty [corner_libraries $corner]
    }
    set_scene slow
  } else {
    read_sdc $::sdc_func
  }
  source $::rc_script
  set_dont_use $::dont_use
}

proc report_stage {stage} {
  global reports_dir
  set file $reports_dir/$stage.rpt
  tee -file $file {report_tns}
  tee -append -file $file {report_wns}
  tee -append -file $file {report_worst_slack -max}
  tee -append -file $file {report_worst_slack -min}
  tee -append -file $file {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
  tee -append -file $file {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
  tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -file $file {report_clock_skew}
  tee -append -file $file {report_clock_latency}
  tee -append -file $file {report_design_area}
  report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 200 \
    -sort_by_slack -format end > $reports_dir/${stage}_endpoints.rpt
  run_hook stage_report $stage
}

proc count_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}

proc record_metrics {stage} {
  global reports_dir
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_wns [worst_slack -min -corner fast]
  set hold_tns [total_negative_slack -min -corner fast]
  set shift_hold_wns [worst_slack -min -corner shift_fast]
  set line [format "%-16s setup_ss_wns %7.1f setup_ss_tns %9.1f hold_ff_wns %7.1f hold_ff_tns %9.1f shift_hold_ff_wns %7.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $shift_hold_wns]
  puts "metrics: $line"
  set file [open $reports_dir/metrics.txt a]
  puts $file $line
  close $file
}

# Global routes with routed slacks
# The router takes the nets that the timer finds critical first and puts them on the faster
# upper layers. On a first call those slacks come from Steiner trees, which miss the detours
# around the SRAMs, and the same placement read 190 ps worse than on a second call, which
# takes the slacks of the first call's routes.
proc route_globally {congestion_file} {
  global_route -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  global_route -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
}

# Both modes hold scan_en constant, so its buffer tree shows no slew in either, while sign-off
# judges that tree's slews all the same. Slew repair therefore runs with scan_en switching.
proc repair_slew {margin} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $scan_enable
}

# Setup repair runs first in LVT alone and then with SLVT for what is left, so that SLVT goes
# only where LVT could not close. RVT is barred from it and appears only as hold buffers.
proc repair_corners {setup_margin hold_margin} {
  set rvt_cells *_ASAP7_75t_R
  set slvt_cells *_ASAP7_75t_SL
  set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set other_hold_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}

  # Repair setup in LVT
  set_dont_use [list $rvt_cells $slvt_cells]
  repair_timing -setup -setup_margin $setup_margin

  # Repair setup with SLVT
  unset_dont_use $slvt_cells
  set_dont_use $::dont_use
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  unset_dont_use $rvt_cells
  set_dont_use $::dont_use

  # Repair hold
  set_dont_use $other_hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $other_hold_cells
  set_dont_use $::dont_use
}
