include = ["signoff/correlator.limits.toml", "signoff/correlator_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/correlator.v"
def = "build/flow/12_eco.def"
gds = "build/flow/12_eco.gds"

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
