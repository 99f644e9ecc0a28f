# Power grid

source flow/read_design.tcl
source flow/checks.tcl
read_db $flow_dir/2_floorplan.odb

# supply nets
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: rails, sparse M5 and M6, and the M8 and M9 straps that are the block's supply pins
# M6 and M8 both run east-west, so M7 straps at half the pitch of the M9 straps carry the vias between them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# SRAM grids: M5 straps across the M4 supply pins, tied to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
    -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply shape joined, every supply pin on its net
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning -error_file $flow_dir/3_pdn_$net.rpt
}
check_supply_pins
check_macros $macro_grid_x $macro_grid_y

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
