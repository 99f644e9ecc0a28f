# Barwing-COW layout settings

# paths
set top barwing_cow
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_dir $build_dir/flow
set synth_dir $build_dir/synth
set netlist $synth_dir/$top.v
set sdc_func constraints/${top}_func.sdc
set sdc_shift constraints/${top}_shift.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}
set macro_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]
set lib_dir $platform_dir/lib/NLDM
set slow_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set macro_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx*}

# floorplan: grid
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
# Macros go on a grid that holds both the sites and the M4 and M5 tracks (0.048), so that
# their M4 pins sit on track and their M5 straps line up.
set macro_grid_x 0.432
set macro_grid_y 2.160
set core_margin 2.160

# floorplan: size
# The core holds standard cells, taps and macros at the starting utilization. The die is exactly
# 3:2, the core fills it to the margins, and its height is the step of the macro grid that comes
# nearest the utilization.
# The standard-cell area is the synthesized one, unless the outline has been frozen with STD_CELL_AREA.
set utilization 0.52
set aspect 1.5
set tap_master TAPCELL_ASAP7_75t_L
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25

if {[info exists ::env(STD_CELL_AREA)] && $::env(STD_CELL_AREA) ne ""} {
    set std_cell_area $::env(STD_CELL_AREA)
} else {
    set handle [open $synth_dir/std_cell_area.txt]
    set std_cell_area [string trim [read $handle]]
    close $handle
}

set macro_sizes {
    fakeram_256x64  {16.72 42.0}
    fakeram_256x128 {16.72 84.0}
    fakeram7_256x32 {8.36 42.0}
    fakeram7_128x64 {16.72 21.6}
    fakeram7_64x256 {33.25 46.8}
}
set macro_counts {fakeram_256x64 1 fakeram_256x128 8 fakeram7_256x32 2 fakeram7_128x64 1 fakeram7_64x256 4}
set macro_area 0.0
foreach {master size} $macro_sizes {
    set macro_area [expr {$macro_area + [dict get $macro_counts $master] * [lindex $size 0] * [lindex $size 1]}]
}

# Taps depend on the core, so the size is found by a few rounds.
set core_height 182.0
for {set round 0} {$round < 4} {incr round} {
    set core_width [expr {$aspect * $core_height}]
    set rows [expr {int($core_height / $row_height)}]
    set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
    set estimated_tap_area [expr {$taps * $tap_area}]
    set core_area [expr {($std_cell_area + $estimated_tap_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect)}]
}
set best_gap 1.0
foreach steps [list [expr {floor($core_height / $macro_grid_y)}] [expr {ceil($core_height / $macro_grid_y)}]] {
    set height [expr {round($steps * $macro_grid_y * 1000) / 1000.0}]
    set die [expr {round($aspect * ($height + 2 * $core_margin) * 1000) / 1000.0}]
    set width [expr {round(floor(($die - 2 * $core_margin) / $macro_grid_x + 1e-6) * $macro_grid_x * 1000) / 1000.0}]
    set gap [expr {abs(($std_cell_area + $estimated_tap_area + $macro_area) / ($width * $height) - $utilization)}]
    if {$gap < $best_gap} {
        lassign [list $gap $height $width $die] best_gap core_height core_width die_width
    }
}
set die_height [expr {round(($core_height + 2 * $core_margin) * 1000) / 1000.0}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_box [list 0 0 $die_width $die_height]

# floorplan: regions
# Coordinates below are in the core, from its lower left corner.
set halo 2.0
set bitmap_channel 12.0
set bitmap_corridor_min 10.0
set staging_channel 10.0
set staging_east_gap 10.0
set table_channel 12.0
set free_list_channel 10.0
set log_channel 10.0

lassign [dict get $macro_sizes fakeram_256x128] bank_width bank_height
lassign [dict get $macro_sizes fakeram7_64x256] staging_width staging_height
lassign [dict get $macro_sizes fakeram_256x64] table_width table_height
lassign [dict get $macro_sizes fakeram7_256x32] free_list_width free_list_height
lassign [dict get $macro_sizes fakeram7_128x64] log_width log_height

# The west strip takes 36/272 of the core width; the bitmap array and the staging
# pairs are as wide as their macros and channels, and the centre column takes the rest.
set west_strip_end [expr {36.0 / 272.0 * $core_width}]
set bitmap_array_width [expr {4 * $bank_width + 2 * $bitmap_channel}]
set bitmap_array_end [expr {$west_strip_end + $bitmap_array_width}]
set staging_pair_width [expr {2 * $staging_width + $staging_channel}]
set east_band_start [expr {$core_width - $staging_east_gap - $staging_pair_width}]
set centre_column_width [expr {$east_band_start - $bitmap_array_end}]
set bitmap_corridor [expr {$core_height - 2 * $bank_height}]
if {$bitmap_corridor < $bitmap_corridor_min} {
    error "settings: the core is $core_height um high, so the bitmap corridor is only $bitmap_corridor um"
}
set north_macros_width [expr {2 * $free_list_width + $free_list_channel + $log_channel + $log_width + 2 * $halo}]
if {$centre_column_width < $north_macros_width} {
    error "settings: the centre column is $centre_column_width um, under the $north_macros_width um that the free list and log take"
}

# floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 6.0

# power grid
set power_net VDD
set ground_net VSS
set supply_pin_layers {M8 M9}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 10.8 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
# M7 straps at half the M9 pitch double the feeds from M6, which the SRAMs on the north edge
# need: at 21.6 um the remap log's supply dropped 23.2 mV, over the 21 mV limit.
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
# The SRAM grids reach 1 um out, inside the 2 um keep-out, so the core straps still feed the first row beyond it.
set macro_grid_halo 1.0
# The M6 to M7 and M8 to M9 via arrays are spread out to keep the cut spacing rules.
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}

# placement
set place_density 0.62
set scan_chains_clk 15
set scan_chains_pclk 1
set report_paths 20
