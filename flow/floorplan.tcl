# Floorplan

source flow/read_design.tcl
source flow/read_constraints.tcl
source flow/checks.tcl

# read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $netlist
link_design $top
read_checked_sdc $sdc_func
source $rc_script
set_dont_use $dont_use

# size the outline
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, taps about %.1f um2" \
    $std_cell_area $macro_area $estimated_tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height [lindex $die_box 2] [lindex $die_box 3]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $site
source $tracks_script

# place macros, taps and pins
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
source flow/pins.tcl
check_macros $macro_grid_x $macro_grid_y

# swap in scan flip-flops
source flow/scan_swap.tcl

file mkdir $flow_dir
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
