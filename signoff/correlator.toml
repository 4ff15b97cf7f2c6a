include = ["signoff/correlator.limits.toml", "signoff/correlator_common.toml", "signoff/correlator_lane_end.toml"]
design = "design.json"

# the one layout, closed at 1.2 GHz and judged here at 1.0 GHz
[files]
synth = "build/flow/synth/correlator.v"
def = "build/flow/12_eco.def"
gds = "build/flow/12_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the power workload, within 1.5 mW of release 1.4's 60.49 mW
[[goal]]
figure = "power_mw"
max = 62.0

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
