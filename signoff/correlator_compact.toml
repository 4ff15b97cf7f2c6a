include = ["signoff/correlator_compact.limits.toml", "signoff/correlator_common.toml", "signoff/correlator_lane_end.toml"]
design = "design.json"

# the compact part at 1.0 GHz: the one compact layout, closed at 1.2 GHz and
# also judged by signoff/correlator_compact_1200.toml, built in a folder of
# its own; the chip takes it under the cell name correlator
[files]
synth = "build/compact/flow/synth/correlator.v"
def = "build/compact/flow/12_eco.def"
gds = "build/compact/flow/12_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the power workload, within 0.5 mW of release 2.0 at 1.0 GHz
# (60.56 mW)
[[goal]]
figure = "power_mw"
max = 61.0

# delivered views, held to the ones that make handoff builds
[[rebuilt]]
committed = "views/compact/correlator.lef"
built = "build/compact/flow/handoff/correlator.lef"

[[rebuilt]]
committed = "views/compact/correlator_slow.lib"
built = "build/compact/flow/handoff/correlator_slow.lib"

[[rebuilt]]
committed = "views/compact/correlator_fast.lib"
built = "build/compact/flow/handoff/correlator_fast.lib"
