# Barwing-COW sign-off of release 2.1 at 900 MHz: the functional ECO on layout L10, timed at 1.111 ns
# It runs at commit 68c2880, where eco/eco.mk is part of the build; the build no longer reads it.
include = ["signoff/barwing_cow.limits.toml", "signoff/barwing_cow.common.toml"]
design = "eco/design_900mhz.json"

# The RTL and bench of eco/ applied to a copy of the project, and layout L11
[files]
synth = "build/eco/src/build/synth/barwing_cow.v"
def = "build/flow/8_function.def"
gds = "build/flow/8_function.gds"

# The change needs a mux in front of each write-pointer bit, beside the pointer, and the spare
# cells are one AO22 a group, 25 to 75 um away, so it adds 15 cells and keeps every start cell.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "log_ready must reach the write pointer in one gate, which no spare near the pointer gives"

[[mode]]
name = "func"
sdc = ["constraints/barwing_cow_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/barwing_cow_shift.sdc"]
