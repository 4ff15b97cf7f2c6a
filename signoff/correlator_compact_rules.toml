include = ["signoff/correlator_compact.limits.toml", "signoff/correlator_common.toml"]
design = "build/eco/copy/design.json"

# the port rules of release 2.7 (ring framing, the handshake through a core
# reset, the confirmation pass's last bin write) in metal only on release
# 2.3's layout of the compact part of release 2.2, judged here at 1.0 GHz and also by
# signoff/correlator_compact_rules_1200.toml
[files]
synth = "build/eco/synth/correlator.v"
def = "build/compact/flow/14_metal_eco.def"
gds = "build/compact/flow/14_metal_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/compact/flow/13_metal_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# The change's wires stay on M4 and below. The register file's APPLY strobe
# gains the response gate's new enable in its place, and its one M5 segment,
# with the two vias below it, goes when it is routed again on M4 and below.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change takes spare cells and rewires metal only, on release 2.3's layout"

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

# power at the power workload, within 0.1 mW of the base layout's 60.38 mW
[[goal]]
figure = "power_mw"
min = 60.28
max = 60.48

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
