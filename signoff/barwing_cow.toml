# Barwing-COW sign-off at 900 MHz: the same layout, with the main clock timed at 1.111 ns
include = ["signoff/barwing_cow.limits.toml", "signoff/barwing_cow.common.toml"]
design = "design_900mhz.json"

# Release 2.0: layout L10
[files]
synth = "build/synth/barwing_cow.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/barwing_cow_func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/barwing_cow_shift.sdc"]
