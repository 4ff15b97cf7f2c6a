# the compact part: one layout of the same RTL in a die of at most
# 22,400 um2, with release 2.1's outline and pins, closed at 1.2 GHz and
# signed off at 1.2 GHz and at 1.0 GHz
BUILD = build/compact
RESULTS = $(BUILD)/flow

# constraints
# As for release 2.0's part: closed at 1.2 GHz, judged at sign-off by both
# grades' constraints, and repaired from the clock tree on against the paths
# on which the 1.0 GHz grade is the tighter. After the 1.2 GHz constraints'
# 417 ps input delay the grade file matches the 1.0 GHz bound.
FUNC_SDC = constraints/func_1200.sdc
GRADES_SDC = constraints/grades.sdc
SIGNOFF_GRADES = 1200 1000
RELEASED_CONFIG = signoff/$(DESIGN)_compact_1200.toml
RELEASED_CONFIG_1000 = signoff/$(DESIGN)_compact.toml
# Once the final stage is a metal-only change, that change's own
# configurations judge it (_eco for release 2.3's, _rules for release 2.7's);
# the released ones keep judging the frozen design.
CHANGE_CONFIG = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),_rules,$(if $(CHANGED),_eco))
SIGNOFF_CONFIG = $(if $(CHANGED),signoff/$(DESIGN)_compact$(CHANGE_CONFIG)_1200.toml,$(RELEASED_CONFIG))
SIGNOFF_OUT = build/signoff/$(DESIGN)_compact$(CHANGE_CONFIG)_1200
SIGNOFF_CONFIG_1000 = $(if $(CHANGED),signoff/$(DESIGN)_compact$(CHANGE_CONFIG).toml,$(RELEASED_CONFIG_1000))
SIGNOFF_OUT_1000 = build/signoff/$(DESIGN)_compact$(CHANGE_CONFIG)
HANDOFF_GRADE_NAME = 1.2 GHz

# outline
# The die bound sets the outline: the most rows whose core, at 1.3:1 on whole
# sites, keeps the die within 22,400 um2.
CORE_UTILIZATION = 0.60
CORE_WIDTH =
CORE_HEIGHT =
CORE_DIE_MAX = 22400
ARRAY_CHANNEL_MIN = 40
ARRAY_DENSITY = 0.55
# The macros stay at release 2.1's places: its channel width and middle share,
# which the 1.0 GHz netlist gave, are fixed, since the 1.2 GHz netlist's
# 95 um2 more cells would move the second column by several sites.
ARRAY_CHANNEL = 48.816
MIDDLE_SHARE = 0.453

# macros, pins and grid
MACRO_SCRIPT = flow/macros_compact.tcl
MACRO_PLACES = flow/macros_compact.tsv
PIN_TABLE = flow/pins_compact.tsv
M9_STRAP_PITCH = 3.788
M8_STRAP_PITCH = 21.6

# placement
PLACE_DENSITY = 0.62

# scan enable tree, LVT
# At 1.0 GHz the registers' window of about 470 ps allows LVT, and repair at
# the clock tree swapped 729 of the 731 buffers to the regions to SLVT for the
# ring registers' ends on the shallow branch, so those keep their sizes. Timed
# at 1.2 GHz, release 2.1's layout left no scan_en end failing (+23.0 ps into
# the clk registers, +22.0 ps into the clock gates), so the tree stays LVT.
SCAN_ENABLE_BUFFERS = $(foreach size,$(SCAN_ENABLE_SIZES),$(size)_ASAP7_75t_L)
SCAN_ENABLE_KEEP_REGIONS = 1

# The SRAMs' clocks are held to their lead on the registers' mean arrival at
# FF in the part's reference layout, the first whose SRAM inputs needed no
# hold buffer (as at release 2.0), written by make memory-reference. The
# layout closed at 1.2 GHz in the same memory places took no SRAM-class hold
# buffer against it, every lead 3.9 to 13.5 ps larger, so it still serves.
MEMORY_REFERENCE = runs/memory_arrivals_compact.tsv
MEMORY_REFERENCE_MODE = relative
# The tree stage's estimate put the registers' mean 9.4 to 10.3 ps later than
# the routed layout in three builds, while the spines moved by a few ps, so
# the lead it sees is about 10 ps better than the routed one.
CTS_MEMORY_GUARD = 12
# The reference comes from another layout of the same floorplan. Over four
# such layouts the registers' routed mean at FF lay between 161.9 and
# 167.9 ps, and the spines of the lower corner turn and the upper bin memory
# are at their fastest, so their lead moves with it; a slower spine, as for a
# memory moved away from the clock pin, moves by tens of ps.
MEMORY_ALLOWANCE = 6

# spare groups, one a window of about this many um: at 17 um two tracker
# registers of the denser compact rows lay 20.0 and 20.3 um from their
# nearest group
SPARE_PITCH = 16

# check targets
FLOORPLAN_UTILIZATION = 0.60
FLOORPLAN_DIE_MAX = 22400
MACRO_EDGE_ROOM = 5.0
# the hand-off LEF's header and pins byte-equal to release 2.1's compact view
# (whose pins are on release 2.0's edges in release 2.0's order), and after the
# metal-only change to the base's, release 2.2
OUTLINE_RELEASE = $(if $(CHANGED),8a27e44,5749e81)
# the clock pin's shape, and one track east of it, for the bad case
OUTLINE_CLOCK_RECT = 43.104 0 43.128 0.084
OUTLINE_CLOCK_MOVED = 43.152 0 43.176 0.084
OUTLINE_VIEW = views/compact/$(DESIGN).lef
OUTLINE_COMPARE = header-pins
VIEWS_DIR = views/compact
# the base is held to its release's digests before the change starts, and
# the release of the change to a table of both layouts
BASE_DIGESTS = runs/release_2_2_digests.txt
RELEASE_DIGESTS = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),runs/release_2_7_compact_digests.txt,$(if $(CHANGED),runs/release_2_3_compact_digests.txt,$(BASE_DIGESTS)))
INTEGRATION_SECTION = Compact part
# release 2.7's change loses one M5 segment on this part
MASKS_GOAL = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),M5,M4)

# pin table
# Release 2.0's pins on the same edges in the same order: the west group
# centred between banks 0 and 1, the east and south edges scaled to the
# outline, and the ring group east of the second column.
PIN_SPREAD_ARGS = --reference-die 190.296 146.880 --die 170.262 131.490 --edge west 62.09 1 --edge east 66.25 0.8947 \
    --edge south 18.22 0.8947 --edge north 95.3 1

# regions for the density and congestion maps, um: the array channel between
# the macro columns' halos, the rows between the macros of each column, the
# middle region and the east strip
MAP_REGIONS = --region channel 19.96 1.08 64.53 130.41 --region west_gap 1.08 44.18 17.80 87.29 \
    --region second_gap 66.69 44.18 91.77 87.29 --region middle 93.93 1.08 121.12 130.41 \
    --region third_gap 123.28 35.78 131.64 95.69 --region east 133.80 1.08 169.18 130.41
MAP_BUDGET = --budget channel
