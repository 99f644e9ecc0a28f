include = "signoff/barwing_cow.limits.toml"
design = "design.json"

[files]
synth = "build/synth/barwing_cow.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/barwing_cow_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barwing_cow_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.stale", "u_main_reset.stage2"]
reason = "APB request and acknowledge cross by four-phase handshake; the stale flag and the main reset state are levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_addr", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.answer_rdata", "u_apb_bridge.answer_slverr"]
reason = "held stable while the request or acknowledge that loads them is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"

# scan ports, budgets set by the project
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# functional ports keep their budgets in scan shift
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "be_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fl_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "log_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
