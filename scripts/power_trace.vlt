`verilator_config

// Trace the nets of the netlist, not the testbench or the ports of each cell
tracing_off -scope "barwing_cow_tb" -levels 0
tracing_on -scope "barwing_cow_tb.dut" -levels 1
