# Barwing-COW limits, 1 GHz speed grade: the requirements with the main clock at 1.000 ns

kind = "block"
kit = "asap7"

# planned 50,000 standard cells, held to twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW for each active SRAM in the static drop
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 2.5
fakeram7_256x32 = 2.5
fakeram7_128x64 = 2.5
fakeram7_64x256 = 2.5

# main clock, 1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# commands in, west
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# commands out, east
[[timing.port]]
name = "be_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# copy AXI4, east
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]

# free-list refill, north
[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# remap log, north
[[timing.port]]
name = "log_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput from the workload run
[[goal]]
figure = "bench_chunk_decisions_per_cycle"
min = 0.98

[[goal]]
figure = "bench_copy_beats_per_cycle"
min = 0.98

# outline fixed at RTL freeze: 281.88 x 187.92 um die, 3:2, from the synthesized area at 52%
[[goal]]
figure = "die_area_um2"
max = 52971

[[goal]]
figure = "die_width_um"
min = 281.87
max = 281.89

[[goal]]
figure = "die_height_um"
min = 187.91
max = 187.93
