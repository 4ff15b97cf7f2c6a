# release 2.0's part: one layout closed at 1.2 GHz and signed off at 1.2 GHz
# and at 1.0 GHz, in release 1.4's outline and pins
BUILD = build
RESULTS = $(BUILD)/flow

# constraints
# The layout is closed at 1.2 GHz. The 1.0 GHz constraints judge the same
# layout at sign-off, and shift serves both grades.
FUNC_SDC = constraints/func_1200.sdc
# the paths on which the 1.0 GHz grade is the tighter, read after FUNC_SDC by
# the stages that repair after the clock tree
GRADES_SDC = constraints/grades.sdc
SIGNOFF_GRADES = 1200 1000
RELEASED_CONFIG = signoff/$(DESIGN)_1200.toml
RELEASED_CONFIG_1000 = signoff/$(DESIGN).toml
# Once the final stage is a metal-only change, that change's own
# configurations judge it (_eco for release 2.3's, _rules for release 2.7's);
# the released ones keep judging the frozen design.
CHANGE_CONFIG = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),_rules,$(if $(CHANGED),_eco))
SIGNOFF_CONFIG = $(if $(CHANGED),signoff/$(DESIGN)$(CHANGE_CONFIG)_1200.toml,$(RELEASED_CONFIG))
SIGNOFF_OUT = build/signoff/$(DESIGN)$(CHANGE_CONFIG)_1200
SIGNOFF_CONFIG_1000 = $(if $(CHANGED),signoff/$(DESIGN)$(CHANGE_CONFIG).toml,$(RELEASED_CONFIG_1000))
SIGNOFF_OUT_1000 = build/signoff/$(DESIGN)$(CHANGE_CONFIG)
HANDOFF_GRADE_NAME = 1.2 GHz

# outline
# The outline is fixed at RTL freeze: the scan netlist's 8,874.9 um2 of cells
# and 4,190.0 um2 of memories at 48% give 27,219 um2, drawn at 1.3:1 on whole
# sites and rows (27,227 um2).
CORE_UTILIZATION = 0.48
CORE_WIDTH = 188.136
CORE_HEIGHT = 144.720
CORE_DIE_MAX =
ARRAY_CHANNEL_MIN = 55
ARRAY_DENSITY = 0.45
# channel width and middle share from the netlist
ARRAY_CHANNEL =
MIDDLE_SHARE =

# macros, pins and grid
MACRO_SCRIPT = flow/macros.tcl
MACRO_PLACES = flow/macros_standard.tsv
# The pins of release 1.4, east and west edges on M4, north and south on M5
# (flow/pin_table.py writes the table from an abstract).
PIN_TABLE = flow/pins.tsv
M9_STRAP_PITCH = 3.78
M8_STRAP_PITCH = 21.6

# placement
PLACE_DENSITY = 0.5

# scan enable tree, both thresholds
SCAN_ENABLE_BUFFERS = $(foreach vt,L SL,$(foreach size,$(SCAN_ENABLE_SIZES),$(size)_ASAP7_75t_$(vt)))
SCAN_ENABLE_KEEP_REGIONS =

# The SRAMs' clocks are held to their arrivals at FF on the release 1.0
# layout.
MEMORY_REFERENCE = runs/memory_arrivals_release_1_0.tsv
MEMORY_REFERENCE_MODE = absolute
MEMORY_ALLOWANCE =
# The routed arrival came 1 to 9 ps earlier than the tree stage's estimate.
CTS_MEMORY_GUARD = 2

# spare groups, one a window of about this many um
SPARE_PITCH = 17

# check targets
FLOORPLAN_UTILIZATION = 0.48
FLOORPLAN_DIE_MAX = 27951
MACRO_EDGE_ROOM = 5.0
# the hand-off LEF's outline and pins equal release 1.4's, and after the
# metal-only change its header and pins byte-equal to the base's, release 2.0
OUTLINE_RELEASE = $(if $(CHANGED),83e38ce,37c0ec5)
# the clock pin's shape, and one track east of it, for the bad case
OUTLINE_CLOCK_RECT = 48.192 0 48.216 0.084
OUTLINE_CLOCK_MOVED = 48.240 0 48.264 0.084
OUTLINE_VIEW = views/$(DESIGN).lef
OUTLINE_COMPARE = $(if $(CHANGED),header-pins,shapes)
VIEWS_DIR = views
# the base is held to its release's digests before the change starts, and
# the release of the change to a table of both layouts
BASE_DIGESTS = runs/release_2_0_digests.txt
RELEASE_DIGESTS = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),runs/release_2_7_digests.txt,$(if $(CHANGED),runs/release_2_3_digests.txt,$(BASE_DIGESTS)))
INTEGRATION_SECTION =

# regions for the density and congestion maps, um: the array channel between
# the macro columns' halos, and the rows below the second column
MAP_REGIONS = --region channel 19.96 1.08 70.69 145.80 --region below_second 70.69 1.08 89.57 18.50
MAP_BUDGET =
