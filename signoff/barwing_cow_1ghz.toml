# Barwing-COW sign-off at the 1 GHz grade: the main clock at 1.000 ns in the functional mode
include = ["signoff/barwing_cow_1ghz.limits.toml", "signoff/barwing_cow.common.toml"]
design = "design.json"

# Release 2.0: layout L10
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
