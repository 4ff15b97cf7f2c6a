include = ["signoff/correlator_compact_1200.limits.toml", "signoff/correlator_common.toml", "signoff/correlator_lane_end.toml"]
design = "design_1200.json"

# the compact part at 1.2 GHz: the one compact layout, closed at 1.2 GHz and
# also judged by signoff/correlator_compact.toml; the chip takes it under the
# cell name correlator
[files]
synth = "build/compact/flow/synth/correlator.v"
def = "build/compact/flow/12_eco.def"
gds = "build/compact/flow/12_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the power workload: release 2.0 at 1.2 GHz (71.54 mW) plus 0.5 mW
# scaled by the clock
[[goal]]
figure = "power_mw"
max = 72.0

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
