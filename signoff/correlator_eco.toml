include = ["signoff/correlator.limits.toml", "signoff/correlator_common.toml"]
design = "build/eco/copy/design.json"

# the search setup check, in metal only on release 1.3's base layers
[files]
synth = "build/eco/synth/correlator.v"
def = "build/flow/13_metal_eco.def"
gds = "build/flow/13_metal_eco.gds"

[frozen]
start = "build/flow/12_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# the change's wires stay on M4 and below
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change reuses spare cells and rewires metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
