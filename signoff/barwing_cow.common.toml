# Barwing-COW sign-off: what every configuration shares. The 1 GHz and the 900 MHz configurations
# of a layout differ in the limits they include, the design description (the bench's clock) and
# the main clock's period in the functional mode.

# SRAM power on the workload with every SRAM clock gated by its access: the macros' share of
# sign-off's power, 2.5 mW an SRAM added by the limits included
[[goal]]
figure = "macro_power_mw"
max = 60

# The remap log drains at one record per cycle after a log_ready stall, and after a full log
[[goal]]
figure = "bench_log_drain_records_per_cycle"
min = 0.90

[[goal]]
figure = "bench_log_full_release_records_per_cycle"
min = 0.90

[[goal]]
figure = "bench_log_full_release_decisions_per_cycle"
min = 0.90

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

# outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_arid*", "axi_awid*", "axi_arlen*", "axi_awlen*", "axi_arsize*", "axi_awsize*", "axi_arburst*", "axi_awburst*"]
reason = "every copy burst uses ID 0, 64 beats of 32 bytes and INCR, as the interface specification gives"

[[allow]]
what = "constant_output"
names = ["be_data[99]", "be_data[100]", "be_data[101]", "be_data[102]", "be_data[103]", "be_data[104]", "be_data[105]", "be_data[106]", "be_data[107]", "be_data[108]", "be_data[109]", "be_data[110]", "be_data[111]", "be_data[112]", "be_data[113]", "be_data[114]", "be_data[115]", "be_data[116]", "be_data[117]", "be_data[118]", "be_data[119]", "be_data[120]", "be_data[121]", "be_data[122]", "be_data[123]", "be_data[124]", "be_data[125]", "be_data[126]", "be_data[127]"]
reason = "piece bits 127:99 are reserved and driven low"

# inputs ignored by the interface
[[allow]]
what = "unread_input"
names = ["cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "command bits 127:92 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_bid*", "axi_rid*", "axi_rlast"]
reason = "one ID is used, so responses arrive in order, and the block counts 64 beats a burst"

[[allow]]
what = "unread_input"
names = ["fl_data[29]", "fl_data[30]", "fl_data[31]"]
reason = "a free-list word holds a 29-bit physical chunk number"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and the bridge takes an access from apb_psel and answers in its access phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.stale", "u_apb_bridge.u_main_reset_catch.stage2"]
reason = "APB request and acknowledge cross by four-phase handshake; the stale flag and the release of the APB side's catch of the main reset are levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_addr", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.answer_rdata", "u_apb_bridge.answer_slverr"]
reason = "held stable while the request or acknowledge that qualifies them is up: no reset clears the answer registers, and the APB reset clears the request fields only together with the request, to a read of ID, which has no effect"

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
