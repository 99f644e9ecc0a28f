# Barwing-COW synthesis

# read arguments
# Words other than design, out and threads are parameters of the top, such as SCOREBOARD_DEPTH=32.
set design_json design.json
set out_dir build/synth
set threads 4
set parameters {}
foreach word $argv {
    lassign [split $word =] key value
    switch -- $key {
        design { set design_json $value }
        out { set out_dir $value }
        threads { set threads $value }
        default { lappend parameters $key=$value }
    }
}
set root [file dirname [file normalize $design_json]]
file mkdir $out_dir

# read the design description
set handle [open $design_json]
set description [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $description -> top]} { error "no top in $design_json" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} { error "no files in $design_json" }
set sources [lmap name [regexp -all -inline {"[^"]+"} $file_list] { file join $root [string trim $name \"] }]

# standard cells, slow corner, LVT, then the SRAMs
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}
foreach lib $cell_libs { read_liberty $lib }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $sram_masters { read_lef $lef_dir/$master.lef }

# bar cells
# DFFHQx4 has no scan twin and the layout swaps every plain flip-flop for SDFHx, so only DFFHQNx1 to x3 are left.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# read sources
set read_options [list -top $top]
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$sources

# keep registers as written
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
link_design $top

# keep the instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# constraints
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# reports
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
# The layout sizes its core from the standard-cell area alone, written as a bare number.
set handle [open $out_dir/cells.rpt]
set std_cell_area 0.0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\d+\s+([\d.]+)\s+(\S+)$} $line -> cell_area cell] && $cell ne "cells" && ![string match fakeram* $cell]} {
        set std_cell_area [expr {$std_cell_area + $cell_area}]
    }
}
close $handle
set handle [open $out_dir/std_cell_area.txt w]
puts $handle [format %.3f $std_cell_area]
close $handle
puts [format "synthesis: %d sources, parameters {%s}, standard cells %.1f um2, netlist %s" \
    [llength $sources] $parameters $std_cell_area $out_dir/$top.v]
