# Barwing-COW functional mode

# clocks
# The main clock runs at 1 GHz, the grade that the layout is built for. The 900 MHz configuration
# of sign-off sets CLK_PERIOD_PS to 1111 and times the same layout at that period.
if {[info exists ::CLK_PERIOD_PS]} {
    set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1000
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# mode
# Scan shift is off in this mode, so the scan flip-flops and the clock gates' test enables see 0.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% either way and their setup and hold
# times 10% more.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: commands in, west
set_input_delay {*}$clk_outside -max 400 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$clk_outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports cmd_ready]

# clk: commands out, east
set_input_delay {*}$clk_outside -max 450 [get_ports be_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports be_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports {be_valid be_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {be_valid be_data[*]}]

# clk: copy AXI4, east
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 550 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 500 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# clk: free-list refill, north
set_input_delay {*}$clk_outside -max 450 [get_ports {fl_valid fl_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fl_valid fl_data[*]}]
set_output_delay {*}$clk_outside -max 450 [get_ports fl_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports fl_ready]

# clk: remap log, north
set_input_delay {*}$clk_outside -max 450 [get_ports log_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports log_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports {log_valid log_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {log_valid log_data[*]}]

# pclk: APB3, south
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# clk and pclk: scan ports, south
# The chains shift only while scan_en is 1, but the last flip-flop of each chain drives its scan
# output in this mode too, so the scan ports keep a budget here. Chain 15 is on pclk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 400 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 400 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# APB crossing
# Request and acknowledge cross through two-flop synchronizers. The address and data are held
# while the request is up, and the answer while the acknowledge is up, since no reset clears the
# answer registers. Each direction is therefore bounded to one clk period, without clock latency,
# and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn are asserted at any time and released through reset synchronizers, so they
# are bounded like the crossing and have no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
