include = ["signoff/correlator_1200.limits.toml", "signoff/correlator_common.toml", "signoff/correlator_lane_end.toml"]
design = "design_1200.json"

# the one layout, closed at 1.2 GHz and also judged by signoff/correlator.toml
[files]
synth = "build/flow/synth/correlator.v"
def = "build/flow/12_eco.def"
gds = "build/flow/12_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the power workload, release 1.4 scaled to 1.2 GHz with some room
[[goal]]
figure = "power_mw"
max = 75.0

# delivered views, held to the ones that make handoff builds
[[rebuilt]]
committed = "views/correlator.lef"
built = "build/flow/handoff/correlator.lef"

[[rebuilt]]
committed = "views/correlator_slow.lib"
built = "build/flow/handoff/correlator_slow.lib"

[[rebuilt]]
committed = "views/correlator_fast.lib"
built = "build/flow/handoff/correlator_fast.lib"
