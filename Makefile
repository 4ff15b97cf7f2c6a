include tools/tools.mk
include flow/config.mk
include tb/bench.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_DIR = flow
STAMPS = $(RESULTS)/stamps
NETLIST = $(RESULTS)/synth/$(DESIGN).v
# The part's settings (flow/part_$(PART).mk) give its sign-off configurations:
# release 2.0's one layout is signed off at 1.2 GHz and at 1.0 GHz, the compact
# part at 1.0 GHz.

OUTLINE_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_DIE_MAX ARRAY_CHANNEL_MIN ARRAY_DENSITY \
    ARRAY_UNITS MIDDLE_UNITS EAST_UNITS MACRO_HALO_X ARRAY_CHANNEL MIDDLE_SHARE
LAYOUT_SETTINGS = CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
    M9_STRAP_WIDTH M9_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH ASYNC_INPUTS SCAN_CHAINS_CORE SCAN_CHAINS_RING \
    SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY
ROUTE_SETTINGS = CTS_ROOT_BUFFER CTS_ROOT_REACH CTS_BUFFERS CTS_MEMORY_BUFFER CTS_MEMORY_GATE CTS_MEMORY_GUARD CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN CTS_HOLD_MARGIN \
    SCAN_STEP_WEIGHT HOLD_MARGIN ECO_HOLD_MARGIN HOLD_CELLS ROUTE_ADJUSTMENT \
    ROUTE_THREADS FILL_CELLS PHYSICAL_CELLS CLOCK_FANOUT_LIMIT PORT_BUFFER
SPARE_SETTINGS = SPARE_CONTROL_UNITS SPARE_PITCH SPARE_SPARSE_STEP SPARE_GROUP_WIDTH SPARE_SEARCH SPARE_CONGESTION_LIMIT \
    SPARE_GATES SPARE_HIGH_GATES SPARE_FLOP SPARE_FLOPS SPARE_TIE_LOW SPARE_TIE_HIGH
SCAN_ENABLE_SETTINGS = SCAN_ENABLE_PORT SCAN_ENABLE_BUFFERS SCAN_ENABLE_COLUMNS SCAN_ENABLE_ROWS \
    SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_LEAF_SPAN SCAN_ENABLE_PULL SCAN_ENABLE_ROOT_PULL SCAN_ENABLE_FAST_CELLS \
    SCAN_ENABLE_FAST_CLOCKS SCAN_ENABLE_FAST_FANOUT SCAN_ENABLE_FAST_SPAN SCAN_ENABLE_FAST_PULL \
    SCAN_ENABLE_SIZE_TOLERANCE SCAN_ENABLE_SIZE_PASSES SCAN_ENABLE_MEMORY_FANOUT SCAN_ENABLE_MEMORY_SPAN SCAN_ENABLE_KEEP_REGIONS
export FLOW_HOME PLATFORM_DIR RESULTS DESIGN FLOW_DIR FUNC_SDC GRADES_SDC SHIFT_SDC MACRO_SCRIPT $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(SPARE_SETTINGS) \
    $(SCAN_ENABLE_SETTINGS)
export LIBERTY_FILES FAST_LIBERTY_FILES TECH_LEF CELL_LEFS MACRO_LEFS PIN_TABLE
values = $(foreach name,$(1),$(name)="$($(name))")

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan check-floorplan-bad FORCE
.PHONY: cts route finish eco handoff signoff check-clocks check-clocks-bad

synth: $(NETLIST)
floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/reports/placed_timing.txt $(RESULTS)/reports/placed.png check-floorplan
cts: $(RESULTS)/8_cts.odb
route: $(RESULTS)/10_detail_route.odb
finish: $(RESULTS)/11_finish.gds $(RESULTS)/reports/11_finish.png
eco: $(RESULTS)/12_eco.gds $(RESULTS)/reports/12_eco.png
ci-flow: $(RESULTS)/reports/ci_checks.txt

# Each stage depends on a digest of its inputs, rewritten only when they change,
# so a stage reruns when something it reads has changed.
stamp = python3 $(FLOW_DIR)/stamp.py $@

$(STAMPS)/synth: FORCE
	@$(stamp) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk SYNTH_EFFORT=$(SYNTH_EFFORT)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(RESULTS)/synth $(RESULTS)/logs
	RTL_FILES="$(RTL_FILES)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) $(RESULTS)/synth 2>&1 | tee $(RESULTS)/logs/synth.log

$(STAMPS)/outline: $(STAMPS)/synth FORCE
	@$(stamp) $(STAMPS)/synth $(FLOW_DIR)/outline.py $(call values,$(OUTLINE_SETTINGS))

$(RESULTS)/outline.tcl: $(STAMPS)/outline $(NETLIST)
	python3 $(FLOW_DIR)/outline.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) \
	    $(if $(CORE_WIDTH),--width $(CORE_WIDTH) --height $(CORE_HEIGHT)) $(if $(CORE_DIE_MAX),--die-max $(CORE_DIE_MAX)) \
	    --margin $(CORE_MARGIN) \
	    --channel-min $(ARRAY_CHANNEL_MIN) --array-density $(ARRAY_DENSITY) --halo $(MACRO_HALO_X) \
	    --array-units $(ARRAY_UNITS) --middle-units $(MIDDLE_UNITS) --east-units $(EAST_UNITS) \
	    $(if $(ARRAY_CHANNEL),--channel $(ARRAY_CHANNEL)) $(if $(MIDDLE_SHARE),--middle-share $(MIDDLE_SHARE)) \
	    --tcl $@ --report $(RESULTS)/reports/outline.txt

# layout stages, each from the database of the one before, with the scripts,
# constraints and settings that it reads
define stage
$(STAMPS)/$(1): $(STAMPS)/$(2) FORCE
	@$$(stamp) $(STAMPS)/$(2) $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/load.tcl $(3) $$(call values,$(4))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) $(RESULTS)/$(2)$(if $(filter outline,$(2)),.tcl,.odb)
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	$$(call PNR_STAGE,$(1)) $(FLOW_DIR)/$(1).tcl
endef

$(eval $(call stage,1_floorplan,outline,$(MACRO_SCRIPT),CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP \
    TAP_DISTANCE MACRO_SCRIPT))
$(eval $(call stage,2_pins,1_floorplan,$(PIN_TABLE),PIN_TABLE))
$(eval $(call stage,3_pdn,2_pins,,M9_STRAP_WIDTH M9_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH))
$(eval $(call stage,4_scan_swap,3_pdn))
$(eval $(call stage,5_global_place,4_scan_swap,$(FUNC_SDC),SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY))
$(eval $(call stage,6_scan_stitch,5_global_place,$(FLOW_DIR)/spare_cells.tcl,ASYNC_INPUTS SCAN_CHAINS_CORE \
    SCAN_CHAINS_RING SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT MACRO_HALO_X MACRO_HALO_Y \
    $(SPARE_SETTINGS)))
$(eval $(call stage,7_detail_place,6_scan_stitch,$(FUNC_SDC) $(FLOW_DIR)/scan_enable_tree.tcl,SIGNAL_LAYERS CLOCK_LAYERS \
    MACRO_HALO_X MACRO_HALO_Y PORT_BUFFER $(SCAN_ENABLE_SETTINGS)))


# From the clock tree on, every stage times the slow and the fast corner.
# The SRAMs' clocks are held to the part's reference arrivals.
CORNERS_LOAD = $(FLOW_DIR)/load_corners.tcl $(FUNC_SDC) $(GRADES_SDC)
export MEMORY_REFERENCE MEMORY_REFERENCE_MODE
$(eval $(call stage,8_cts,7_detail_place,$(CORNERS_LOAD) $(FLOW_DIR)/scan_restitch.tcl $(MEMORY_REFERENCE),SIGNAL_LAYERS \
    CLOCK_LAYERS PORT_BUFFER CTS_ROOT_BUFFER CTS_ROOT_REACH CTS_BUFFERS CTS_MEMORY_BUFFER CTS_MEMORY_GATE CTS_MEMORY_GUARD CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN \
    CTS_HOLD_MARGIN HOLD_CELLS SCAN_STEP_WEIGHT MEMORY_REFERENCE_MODE GRADES_SDC))
$(eval $(call stage,9_global_route,8_cts,$(CORNERS_LOAD),SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN \
    HOLD_CELLS GRADES_SDC))
$(eval $(call stage,10_detail_route,9_global_route,$(CORNERS_LOAD),SIGNAL_LAYERS ROUTE_THREADS FILL_CELLS))
$(eval $(call stage,11_finish,10_detail_route,$(CORNERS_LOAD)))
$(eval $(call stage,12_eco,11_finish,$(CORNERS_LOAD),SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN ECO_HOLD_MARGIN HOLD_CELLS \
    ROUTE_THREADS FILL_CELLS PHYSICAL_CELLS))

$(RESULTS)/1_floorplan.odb: $(NETLIST)

# the part's macro places, from its floorplan, for the floorplan check
.PHONY: macro-table
macro-table: $(RESULTS)/1_floorplan.odb $(FLOW_DIR)/macro_table.py
	python3 $(FLOW_DIR)/macro_table.py --def $(RESULTS)/1_floorplan.def --macros $(MACROS) \
	    --source "the $(PART) part's floorplan ($(MACRO_SCRIPT))" --out $(MACRO_PLACES)

# the compact part's pin table, from release 2.0's
.PHONY: pin-table
pin-table: $(FLOW_DIR)/pin_spread.py flow/pins.tsv
	@test -n "$(PIN_SPREAD_ARGS)" || { echo "pin table: part $(PART) takes its pins from an abstract"; exit 1; }
	python3 $(FLOW_DIR)/pin_spread.py --table flow/pins.tsv --source "flow/pins.tsv, the pins of release 2.0" \
	    $(PIN_SPREAD_ARGS) --out $(PIN_TABLE)

# metal-only changes
# A change starts from the routed database of the stage before it: the first
# from the base once its DEF and GDS match the release digests, the second
# from the first. Its patch gates take spare cells, the nets that gain or
# lose a pin are routed again on M4 and below with every other net held, and
# its files take the stage's name. The copy of the RTL takes the patches of
# every change up to FINAL_STAGE. FINAL_STAGE=13_metal_eco signs off release
# 2.3's change alone, and FINAL_STAGE=12_eco leaves both out.
FINAL_STAGE = 14_metal_eco
CHANGES = 13_metal_eco 14_metal_eco
CHANGED = $(filter $(CHANGES),$(FINAL_STAGE))
CHANGE_STAGES = $(if $(filter 14_metal_eco,$(FINAL_STAGE)),$(CHANGES),$(filter 13_metal_eco,$(FINAL_STAGE)))
13_metal_eco_BASE = 12_eco
13_metal_eco_PATCH = eco/ring_reset.patch
13_metal_eco_GATES = eco/ring_reset_gates.v
13_metal_eco_PREFIX = eco_
14_metal_eco_BASE = 13_metal_eco
14_metal_eco_PATCH = eco/port_rules.patch
14_metal_eco_GATES = eco/port_rules_gates.v
14_metal_eco_PREFIX = rules_
ECO_PATCH = $(foreach change,$(CHANGE_STAGES),$($(change)_PATCH))
ECO_COPY = build/eco/copy
ECO_SOURCES = $(shell git ls-files rtl model tb tests design.json design_1200.json 2>/dev/null)
# the copy and its synthesis serve both parts
ECO_STAMPS = build/eco/stamps
ECO_SYNTH = build/eco/synth
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL_FILES = $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_TOP_LAYER = M4
export ECO_TOP_LAYER FINAL_STAGE

$(RESULTS)/reports/base_digests.txt: $(RESULTS)/12_eco.gds $(BASE_DIGESTS) $(FLOW_DIR)/digests.py
	@mkdir -p $(RESULTS)/reports
	{ $(TOOL_VERSIONS); printf 'openroad %s\n' "$$(openroad -version 2>&1 | head -n 1)"; klayout -v 2>&1 | head -n 1; } \
	    > $(RESULTS)/reports/base_versions.txt
	python3 $(FLOW_DIR)/digests.py $(RESULTS)/12_eco.def $(RESULTS)/12_eco.gds --setting THREADS=$(THREADS) \
	    --setting ROUTE_THREADS=$(ROUTE_THREADS) --versions $(RESULTS)/reports/base_versions.txt \
	    --out $(RESULTS)/reports/base_digests.tmp --against $(BASE_DIGESTS)
	mv $(RESULTS)/reports/base_digests.tmp $@

# $(1) the change's stage; its folder holds the patch table and the files
# between its three sessions
define metal_change
$(RESULTS)/eco$(if $(filter 13_metal_eco,$(1)),,_$(1))/patch.tsv: $($(1)_GATES) $(FLOW_DIR)/eco_patch.py
	@mkdir -p $$(@D)
	python3 $(FLOW_DIR)/eco_patch.py $($(1)_GATES) --kinds $$(SPARE_GATES) --flop $$(SPARE_FLOP) --out $$@

$(STAMPS)/$(1): $(STAMPS)/$($(1)_BASE) FORCE
	@$$(stamp) $(STAMPS)/$($(1)_BASE) $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_finish.tcl \
	    $(FLOW_DIR)/load.tcl $$(CORNERS_LOAD) $($(1)_GATES) $(FLOW_DIR)/eco_patch.py \
	    $$(call values,SIGNAL_LAYERS ECO_TOP_LAYER ROUTE_THREADS PHYSICAL_CELLS SPARE_GATES SPARE_FLOP ECO_HOLD_MARGIN)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) $(RESULTS)/$($(1)_BASE).odb $(RESULTS)/reports/base_digests.txt \
    $(RESULTS)/eco$(if $(filter 13_metal_eco,$(1)),,_$(1))/patch.tsv
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	rm -rf $(RESULTS)/eco$(if $(filter 13_metal_eco,$(1)),,_$(1))/{connected.odb,connected.def,wiring.txt}
	export ECO_FOLDER=$(RESULTS)/eco$(if $(filter 13_metal_eco,$(1)),,_$(1)) ECO_BASE=$($(1)_BASE) ECO_STAGE=$(1) \
	    ECO_NET_PREFIX=$($(1)_PREFIX); \
	ECO_PATCH_TABLE=$$$$ECO_FOLDER/patch.tsv; export ECO_PATCH_TABLE; \
	$$(call PNR_STAGE,$(1)) $(FLOW_DIR)/metal_eco.tcl && \
	$$(call PNR_STAGE,$(1)_route) $(FLOW_DIR)/eco_route.tcl && \
	$$(call PNR_STAGE,$(1)_finish) $(FLOW_DIR)/eco_finish.tcl

$(RESULTS)/$(1).def $(RESULTS)/$(1).v $(RESULTS)/$(1).spef $(RESULTS)/$(1).spares.tsv: $(RESULTS)/$(1).odb
endef

$(foreach change,$(CHANGES),$(eval $(call metal_change,$(change))))

# The second change's gates come from its logic, synthesized into the spare
# kinds (AO32 left out, since a group holds one), its flops into spare scan
# flops, and written from inputs to outputs. The file is committed.
ECO_LOGIC = eco/port_rules_logic.sv
ECO_LOGIC_CELLS = INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
    AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L

.PHONY: eco-gates eco-gates-check
eco-gates: $(ECO_LOGIC) $(FLOW_DIR)/eco_gates.py tools/eco_logic.tcl constraints/eco_logic.sdc
	@mkdir -p build/eco/logic
	LIBERTY_FILES="$(LIBERTY_FILES)" ECO_LOGIC_CELLS="$(ECO_LOGIC_CELLS)" ECO_LOGIC_SDC=constraints/eco_logic.sdc \
	    $(call ECO_LOGIC_RUN,build/eco/logic/port_rules.v,$(ECO_LOGIC),port_rules_patch) > build/eco/logic/synth.log 2>&1 \
	    || { tail -n 20 build/eco/logic/synth.log; exit 1; }
	python3 $(FLOW_DIR)/eco_gates.py $(ECO_LOGIC) build/eco/logic/port_rules.v --prefix rules --out $(14_metal_eco_GATES)

# the committed gates are what the logic gives
eco-gates-check:
	@cp $(14_metal_eco_GATES) build/eco/committed_gates.v 2>/dev/null || { echo "eco-gates-check: no $(14_metal_eco_GATES)"; exit 1; }
	@$(MAKE) --no-print-directory eco-gates > /dev/null
	@if cmp -s $(14_metal_eco_GATES) build/eco/committed_gates.v; then echo "eco-gates-check: $(14_metal_eco_GATES) is what its logic gives"; \
	else cp build/eco/committed_gates.v $(14_metal_eco_GATES); echo "eco-gates-check: $(14_metal_eco_GATES) differs from its logic's synthesis"; exit 1; fi

.PHONY: metal-eco
metal-eco: $(RESULTS)/$(FINAL_STAGE).gds $(ECO_NETLIST)


# layout streams, with the cells' own layouts; the SRAMs have none and stay
# black boxes
CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/%.gds: $(RESULTS)/%.odb $(FLOW_DIR)/stream_gds.py
	$(STREAM_RUN) $(FLOW_DIR)/stream_gds.py -rd def_file=$(RESULTS)/$*.def -rd out_file=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd cells="$(CELL_GDS)" -rd top=$(DESIGN) -rd allow_empty='^fake' 2>&1 | tee $(RESULTS)/logs/stream_$*.log

# maps
# The density of the placement at global placement and the routes' use of
# each layer after repair at global route, over the core and over the part's
# regions (MAP_REGIONS, named boxes in um), each with its picture. The
# repaired placement is routed again for the congestion report, which must
# end without overflow, and a region under a budget (MAP_BUDGET) may have no
# gcell over capacity. The bad case gives the route map a quarter of the
# capacity, which must break the budget.
$(RESULTS)/reports/density_map.png: $(RESULTS)/5_global_place.odb $(FLOW_DIR)/density_map.py
	@mkdir -p $(RESULTS)/reports
	python3 $(FLOW_DIR)/density_map.py --def $(RESULTS)/5_global_place.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --halo-x $(MACRO_HALO_X) --halo-y $(MACRO_HALO_Y) $(MAP_REGIONS) --svg $(RESULTS)/reports/density_map.svg \
	    | tee $(RESULTS)/reports/density_map.txt
	magick $(RESULTS)/reports/density_map.svg -resize 800x PNG8:$@

$(RESULTS)/reports/9_global_route.guide: $(RESULTS)/9_global_route.odb $(FLOW_DIR)/route_congestion.tcl
	$(call PNR_STAGE,route_congestion) $(FLOW_DIR)/route_congestion.tcl
	@overflow=$$($(PNR_ROUTE_OVERFLOW) $(RESULTS)/logs/route_congestion.log); \
	if [ -z "$$overflow" ]; then echo "route congestion: no congestion table in the log"; rm -f $@; exit 1; fi; \
	echo "route congestion: $$overflow overflowed tracks after repair"; \
	if [ "$$overflow" != 0 ]; then rm -f $@; exit 1; fi

ROUTE_MAP = python3 $(FLOW_DIR)/route_map.py --guides $(RESULTS)/reports/9_global_route.guide \
    --def $(RESULTS)/9_global_route.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --layers $(SIGNAL_LAYERS) \
    $(MAP_REGIONS) $(MAP_BUDGET)

$(RESULTS)/reports/route_map.png: $(RESULTS)/reports/9_global_route.guide $(FLOW_DIR)/route_map.py $(FLOW_DIR)/density_map.py
	$(ROUTE_MAP) --adjustment $(ROUTE_ADJUSTMENT) --svg $(RESULTS)/reports/route_map.svg | tee $(RESULTS)/reports/route_map.txt
	magick $(RESULTS)/reports/route_map.svg -resize 800x PNG8:$@

.PHONY: maps maps-bad
maps: $(RESULTS)/reports/density_map.png $(RESULTS)/reports/route_map.png

maps-bad: $(RESULTS)/reports/9_global_route.guide
	@test -n "$(MAP_BUDGET)" || { echo "maps-bad: part $(PART) has no region under a budget"; exit 1; }
	@mkdir -p $(RESULTS)/reports/maps_bad
	@$(ROUTE_MAP) --adjustment 0.75 --svg $(RESULTS)/reports/maps_bad/route_map.svg \
	    > $(RESULTS)/reports/maps_bad/route_map.txt 2>&1; status=$$?; \
	grep -E "^(FAIL|route map: budget)" $(RESULTS)/reports/maps_bad/route_map.txt | head -n 4; \
	if [ $$status -eq 1 ] && grep -q "^route map: budget of .* failed" $(RESULTS)/reports/maps_bad/route_map.txt; then \
	    echo "maps-bad: the quarter capacity broke the budget, as it must"; \
	else echo "maps-bad: the quarter capacity did not break the budget (exit $$status)"; exit 1; fi

# reports
$(RESULTS)/reports/placed_timing.txt: $(RESULTS)/7_detail_place.odb $(FLOW_DIR)/report.tcl
	$(call PNR_STAGE,report) $(FLOW_DIR)/report.tcl

$(RESULTS)/reports/placed.png: $(RESULTS)/7_detail_place.odb $(FLOW_DIR)/picture.tcl
	$(VIEWER_RUN) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/logs/picture.log

$(RESULTS)/reports/%.png: $(RESULTS)/%.odb $(FLOW_DIR)/picture.tcl
	PICTURE_STAGE=$* $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/logs/picture_$*.log

# CI holds the stitched design to its constraints in both modes, and fails on
# a constraint that names nothing, as the timer only warns of it.
$(RESULTS)/reports/ci_checks.txt: $(RESULTS)/6_scan_stitch.odb $(FLOW_DIR)/ci_checks.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(RESULTS)/reports
	for mode in func shift; do \
	    CHECK_MODE=$$mode $(call PNR_STAGE,ci_checks_$$mode) $(FLOW_DIR)/ci_checks.tcl || exit 1; \
	done
	@if $(PNR_UNMATCHED) $(RESULTS)/logs/ci_checks_func.log $(RESULTS)/logs/ci_checks_shift.log; then \
	    echo "ci checks: a constraint matches nothing"; exit 1; \
	fi
	cat $(RESULTS)/reports/ci_checks_func.txt $(RESULTS)/reports/ci_checks_shift.txt > $@

# floorplan and scan targets
FLOORPLAN_CHECK = python3 $(FLOW_DIR)/check_floorplan.py --config $(FLOW_DIR)/config.mk $(FLOW_DIR)/part_$(PART).mk \
    --lef $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(RESULTS)/7_detail_place.odb
	$(FLOORPLAN_CHECK) --start $(RESULTS)/4_scan_swap.def --placed $(RESULTS)/7_detail_place.def

# The committed bad floorplan must be refused by the check itself, not by a
# crash of it.
check-floorplan-bad:
	@mkdir -p $(RESULTS)
	@$(FLOORPLAN_CHECK) --start tests/cases/floorplan_bad/placed.def --placed tests/cases/floorplan_bad/placed.def \
	    > $(RESULTS)/floorplan_bad.txt 2>&1; status=$$?; cat $(RESULTS)/floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q "^floorplan check: failed" $(RESULTS)/floorplan_bad.txt; then \
	    echo "check-floorplan-bad: the bad floorplan was refused, as it must be"; \
	else \
	    echo "check-floorplan-bad: the bad floorplan was not refused (exit $$status)"; exit 1; \
	fi

# equivalence of the stitched netlist with the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/.
EQUIV_DIR = $(RESULTS)/equivalence
comma = ,
empty =
space = $(empty) $(empty)
quoted_libraries = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LIBERTY_FILES)))

EQUIV_STAGE = 6_scan_stitch
EQUIV_RTL = $(RTL_FILES)
EQUIV_HINTS = $(RESULTS)/synth/stages
# a second synthesis whose steps also guide the search, or none
EQUIV_BASE_HINTS =

equivalence: $(RESULTS)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_STAGE=$(EQUIV_STAGE) $(call PNR_STAGE,equivalence_netlist) \
	    $(FLOW_DIR)/equivalence_netlist.tcl
	$(EQUIV_REF) $(addprefix --lib ,$(LIBERTY_FILES)) -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	$(if $(EQUIV_BASE_HINTS),cp -r $(EQUIV_BASE_HINTS) $(EQUIV_DIR)/in/base_stages)
	sed -e "s|@LIBERTY_FILES@|$(quoted_libraries)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@HINTS@|'in/stages'$(if $(EQUIV_BASE_HINTS),$(comma) 'in/base_stages')|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIV_RUN) job.yaml

# the same proof on the routed netlist, for sign-off
.PHONY: equivalence-routed
# After the metal-only change the routed netlist is proved against the
# patched copy's RTL. The copy's synthesis leads from that RTL to a netlist of
# its own, and the base's synthesis, which the layout was built from, leads
# on to the layout: with the copy's steps alone the search found no relation
# between the registers and ended undecided.
ROUTED_EQUIV = $(if $(CHANGED),EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_HINTS=$(ECO_SYNTH)/stages \
    EQUIV_BASE_HINTS=$(RESULTS)/synth/stages)

equivalence-routed: $(RESULTS)/$(FINAL_STAGE).odb $(NETLIST) $(if $(CHANGED),$(ECO_NETLIST))
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=$(FINAL_STAGE) EQUIV_DIR=$(RESULTS)/equivalence_routed \
	    $(ROUTED_EQUIV)

# The changed layout against the frozen RTL, with the same hints. The change
# alters the ring node, so the proof must find the difference or stay
# undecided; ending equal, or not running, fails the target.
.PHONY: equivalence-frozen
equivalence-frozen: $(RESULTS)/$(FINAL_STAGE).odb $(NETLIST) $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=$(FINAL_STAGE) EQUIV_DIR=$(RESULTS)/equivalence_frozen \
	    EQUIV_HINTS=$(ECO_SYNTH)/stages EQUIV_BASE_HINTS=$(RESULTS)/synth/stages EQUIV_RUN=true
	@start=$$(date +%s); \
	( cd "$$(cd $(RESULTS)/equivalence_frozen && pwd -P)" && $(EQUIV_RUN) job.yaml > run.log 2>&1 ); status=$$?; \
	ending=$$($(call EQUIV_ENDING,$$status)); \
	echo "equivalence-frozen: ended $$ending (exit $$status) after $$(( $$(date +%s) - start )) s"; \
	case $$ending in different|undecided) ;; *) exit 1 ;; esac

# failing setup endpoints of a layout in both modes, grouped by unit and cause
# The layout is read as it stands, so the table never rebuilds a stage.
TIMING_STAGE ?= $(FINAL_STAGE)
TIMING_SDC ?= $(FUNC_SDC)
TIMING_SPEF ?= $(RESULTS)/$(TIMING_STAGE).spef
TIMING_GROUPS = $(RESULTS)/reports/start_$(TIMING_STAGE)_$(basename $(notdir $(TIMING_SDC)))

.PHONY: start-table
start-table: THREADS = 4
start-table: $(TIMING_SDC) $(SHIFT_SDC) $(FLOW_DIR)/timing_groups.tcl $(FLOW_DIR)/timing_groups.py
	@mkdir -p $(TIMING_GROUPS) $(RESULTS)/logs
	rm -f $(TIMING_GROUPS)/ends.tsv $(TIMING_GROUPS)/modes.tsv
	TIMING_STAGE=$(TIMING_STAGE) TIMING_SDC=$(TIMING_SDC) TIMING_SPEF=$(TIMING_SPEF) TIMING_FOLDER=$(TIMING_GROUPS) \
	    $(call PNR_SCRIPT,$(RESULTS)/logs/start_table.log) $(FLOW_DIR)/timing_groups.tcl | grep '^timing groups:'
	python3 $(FLOW_DIR)/timing_groups.py --folder $(TIMING_GROUPS) --def $(RESULTS)/$(TIMING_STAGE).def \
	    --out $(TIMING_GROUPS)/groups.tsv --table $(TIMING_GROUPS)/groups.txt

# the start table's endpoints, read from START_ENDS (the ends.tsv of a start
# table on an earlier layout), timed on this layout at SS and grouped as the
# start table grouped them
START_ENDS ?= $(RESULTS)/reports/start_$(FINAL_STAGE)_func_1200/ends.tsv
GROUP_COMPARE = $(RESULTS)/reports/group_compare_$(TIMING_STAGE)

.PHONY: group-compare
group-compare: THREADS = 4
group-compare: $(START_ENDS) $(FLOW_DIR)/endpoint_slack.tcl $(FLOW_DIR)/group_compare.py
	@mkdir -p $(GROUP_COMPARE) $(RESULTS)/logs
	awk -F'\t' 'NR > 1 && $$2 == "func" {print $$1}' $(START_ENDS) > $(GROUP_COMPARE)/endpoints.txt
	TIMING_STAGE=$(TIMING_STAGE) TIMING_SDC=$(TIMING_SDC) ENDPOINTS=$(GROUP_COMPARE)/endpoints.txt \
	    ENDPOINT_SLACKS=$(GROUP_COMPARE)/slacks.tsv $(call PNR_SCRIPT,$(RESULTS)/logs/group_compare.log) \
	    $(FLOW_DIR)/endpoint_slack.tcl | grep '^endpoint slack:'
	python3 $(FLOW_DIR)/group_compare.py --before $(START_ENDS) --after $(GROUP_COMPARE)/slacks.tsv \
	    --table $(GROUP_COMPARE)/groups.txt

# the scan enable tree's depth and delay by kind of pin, and the enable slack
# of every clock gate, at SS for setup and at FF for hold, on the routed layout
# and each grade's constraints
SCAN_GATE_STAGE ?= $(FINAL_STAGE)

.PHONY: scan-gate-report
scan-gate-report: $(RESULTS)/$(SCAN_GATE_STAGE).odb $(FLOW_DIR)/scan_gate_report.tcl
	@mkdir -p $(RESULTS)/reports
	for grade in $(SIGNOFF_GRADES); do \
	    sdc=$$([ $$grade = 1200 ] && echo $(FUNC_SDC) || echo $(FUNC_SDC_1000)); \
	    for corner in slow fast; do \
	        libraries="$$([ $$corner = slow ] && echo '$(LIBERTY_FILES)' || echo '$(FAST_LIBERTY_FILES)')"; \
	        LIBERTY_FILES="$$libraries" REPORT_STAGE=$(SCAN_GATE_STAGE) REPORT_SDC=$$sdc REPORT_CORNER=$$corner \
	            REPORT_FILE=$(RESULTS)/reports/scan_gates_$${grade}_$$corner.txt \
	            $(call PNR_SCRIPT,$(RESULTS)/logs/scan_gates_$${grade}_$$corner.log) $(FLOW_DIR)/scan_gate_report.tcl \
	            | grep '^scan and gate report:' || exit 1; \
	    done; \
	done

# clock trees
# The report holds the registers on port paths to their clock's mean arrival.
# The placed design, which has no tree, must fail it.
CLOCK_REPORT = $(FLOW_DIR)/clock_report.tcl

check-clocks: $(RESULTS)/$(FINAL_STAGE).odb
	CLOCK_STAGE=$(FINAL_STAGE) CLOCK_SPEF=$(RESULTS)/$(FINAL_STAGE).spef $(call PNR_STAGE,clock_report) $(CLOCK_REPORT)

check-clocks-bad: $(RESULTS)/7_detail_place.odb
	@CLOCK_STAGE=7_detail_place $(call PNR_STAGE,clock_report_bad) $(CLOCK_REPORT) > /dev/null 2>&1; status=$$?; \
	grep -E "^(FAIL|clock report)" $(RESULTS)/reports/clocks_7_detail_place.txt; \
	if [ $$status -ne 0 ] && grep -q "^clock report: failed" $(RESULTS)/reports/clocks_7_detail_place.txt; then \
	    echo "check-clocks-bad: the design without a tree was refused, as it must be"; \
	else \
	    echo "check-clocks-bad: the design without a tree was not refused (exit $$status)"; exit 1; \
	fi

# hand-off views
# The Liberty views come from constraints without the port drivers, which
# name the slow library and would count its buffer into every arc.
# The views are written from the constraints that the part is closed at;
# $(DESIGN).sdc is that grade's, and release 2.0's part also has the 1.0 GHz
# grade's in $(DESIGN)_1000.sdc.
HANDOFF = $(RESULTS)/handoff
VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v .spef .sdc \
    $(if $(filter 1200,$(SIGNOFF_GRADES)),_1000.sdc))

handoff: $(VIEWS)

$(HANDOFF)/view_constraints.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/$(DESIGN)_%.model: $(RESULTS)/$(FINAL_STAGE).odb $(HANDOFF)/view_constraints.sdc $(FLOW_DIR)/views.tcl
	VIEW_CORNER=$* $(call PNR_STAGE,views_$*) $(FLOW_DIR)/views.tcl

$(HANDOFF)/$(DESIGN).sdc $(HANDOFF)/$(DESIGN).occupied.lef $(HANDOFF)/$(DESIGN).supply.txt: $(HANDOFF)/$(DESIGN)_slow.model

$(HANDOFF)/$(DESIGN)_1000.sdc: $(RESULTS)/$(FINAL_STAGE).odb $(FUNC_SDC_1000) $(FLOW_DIR)/write_sdc.tcl
	@mkdir -p $(HANDOFF)
	sed '/^set_driving_cell/d' $(FUNC_SDC_1000) > $(HANDOFF)/view_constraints_1000.sdc
	SDC_IN=$(HANDOFF)/view_constraints_1000.sdc SDC_OUT=$@ $(call PNR_STAGE,views_sdc_1000) $(FLOW_DIR)/write_sdc.tcl

.SECONDARY: $(HANDOFF)/$(DESIGN)_slow.model $(HANDOFF)/$(DESIGN)_fast.model

# The setup arcs of the bounds that ignore clock latency come from the model
# with ideal clocks, and the delivered views name the target that writes them.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.model $(FLOW_DIR)/bound_arcs.py $(FLOW_DIR)/mark_view.py
	python3 $(FLOW_DIR)/bound_arcs.py --model $< --ideal $(HANDOFF)/$(DESIGN)_$*.ideal.model \
	    --constraints $(HANDOFF)/$(DESIGN)_$*.constraints.sdc --out $(HANDOFF)/$(DESIGN)_$*.bound.model
	python3 $(FLOW_DIR)/mark_view.py $(HANDOFF)/$(DESIGN)_$*.bound.model $@ --target handoff

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).occupied.lef $(HANDOFF)/$(DESIGN).supply.txt $(FLOW_DIR)/abstract_lef.py \
    $(FLOW_DIR)/mark_view.py
	python3 $(FLOW_DIR)/abstract_lef.py --abstract $(HANDOFF)/$(DESIGN).occupied.lef \
	    --supply $(HANDOFF)/$(DESIGN).supply.txt --out $(HANDOFF)/$(DESIGN).abstract.lef
	python3 $(FLOW_DIR)/mark_view.py $(HANDOFF)/$(DESIGN).abstract.lef $@ --target handoff

# the views that are committed, for sign-off to hold the next build to
RELEASE_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.lef _slow.lib _fast.lib)

.PHONY: views
views: $(RELEASE_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(RELEASE_VIEWS) $(VIEWS_DIR)/

$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/$(FINAL_STAGE).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: $(HANDOFF)/$(DESIGN)%: $(RESULTS)/$(FINAL_STAGE)%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(RESULTS)/12_eco.v $(RESULTS)/12_eco.spef: $(RESULTS)/12_eco.odb

# patched copy
# The change's RTL, model, bench and case edits are one patch, applied to a
# copy of the frozen design under the build folder. The copy has its own
# design.json, which names the copy's files.

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/design.json

$(ECO_STAMPS)/eco_copy: FORCE
	@$(stamp) $(ECO_PATCH) $(ECO_SOURCES) flow/copy_design.py

$(ECO_COPY)/design.json: $(ECO_STAMPS)/eco_copy
	@test -n "$(ECO_PATCH)" || { echo "eco copy: no ECO_PATCH given"; exit 1; }
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_COPY)
	for patch in $(ECO_PATCH); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || exit 1; done
	python3 flow/copy_design.py $(ECO_COPY)

# the fan-in cones of the ring node's registers that the change alters, in the
# base and patched netlists and in the changed layout
ECO_CONES = u_ring_node/state[0] D u_ring_node/state[1] D u_ring_node/request D

.PHONY: eco-cones
eco-cones: $(NETLIST) $(ECO_NETLIST) $(RESULTS)/$(FINAL_STAGE).v
	python3 $(FLOW_DIR)/netlist_cones.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --netlist base $(NETLIST) --netlist patched $(ECO_NETLIST) --netlist changed $(RESULTS)/$(FINAL_STAGE).v \
	    $(foreach pair,$(shell seq 1 2 $(words $(ECO_CONES))),--register $(word $(pair),$(ECO_CONES)) \
	    $(word $(shell expr $(pair) + 1),$(ECO_CONES))) | tee $(RESULTS)/reports/eco_cones.txt

# The patched copy's RTL is synthesized on its own, for sign-off's
# equivalence with the changed layout.

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/eco_synth: $(ECO_STAMPS)/eco_copy FORCE
	@$(stamp) $(ECO_STAMPS)/eco_copy $(FUNC_SDC) tools/synth.tcl tools/tools.mk SYNTH_EFFORT=$(SYNTH_EFFORT)

$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth $(ECO_COPY)/design.json
	@mkdir -p $(ECO_SYNTH) $(RESULTS)/logs
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) $(ECO_SYNTH) > $(RESULTS)/logs/eco_synth.log 2>&1 || { tail -n 20 $(RESULTS)/logs/eco_synth.log; exit 1; }

# sign-off
# Each part's whole sign-off runs first, at each of its grades, then the
# project's own checks; any failure fails the target, a check that is missing
# among them. With no settings both parts are built and signed off, each in
# its own build folder.
SIGNOFF_PARTS = standard compact
PROJECT_CHECKS = check-floorplan check-clocks check-scan check-reset equivalence-routed memory-arrivals check-handoff \
    $(if $(filter 1200,$(SIGNOFF_GRADES)),check-handoff-1000) spares check-outline check-slvt $(if $(MAP_BUDGET),maps maps-bad) \
    $(if $(CHANGED),masks spares-bad eco-cones check-power-on check-power-on-bad) \
    check-activity check-activity-frozen check-activity-1200 check-activity-survivors check-activity-bad
# --record here writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS =

.PHONY: signoff signoff-part
signoff:
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory signoff-part PART=$$part || { echo "signoff: part $$part failed"; status=1; }; \
	done; \
	exit $$status

signoff-part: $(RESULTS)/$(FINAL_STAGE).gds $(RESULTS)/reports/$(FINAL_STAGE).png handoff $(if $(CHANGED),$(ECO_NETLIST))
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	    if [ $$grade = 1200 ]; then config=$(SIGNOFF_CONFIG); out=$(SIGNOFF_OUT); \
	    else config=$(SIGNOFF_CONFIG_1000); out=$(SIGNOFF_OUT_1000); fi; \
	    $(SIGNOFF_RUN) $$config --out $$out $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(RESULTS)/$(FINAL_STAGE).v SCAN_DIR=$(CHECKS)/scan_final \
	        $(if $(CHANGED),RESET_RTL="$(ECO_RTL_FILES)") || { echo "signoff: $$check failed in part $(PART)"; status=1; }; \
	done; \
	exit $$status

# sign-off's early checks on the placed design
early: $(RESULTS)/7_detail_place.odb
	$(SIGNOFF_RUN) $(RELEASED_CONFIG) --early $(RESULTS)/7_detail_place.def

FORCE:

# continuous integration
# Every step runs even after one fails, and the last line counts them.
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = ci-model ci-cases ci-function ci-function-1200 ci-eco-function ci-eco-function-1200 ci-power-on \
    bench-ring-reset-frozen bench-port-rules-before bench-coast-limit-bad bench-lags12 eco-gates-check check-activity \
    check-activity-frozen check-activity-survivors check-activity-bad
# the layout steps, run for each part in its own build folder
CI_PART_STEPS = ci-flow equivalence early check-floorplan check-floorplan-bad memory-arrivals-bad check-outline-bad \
    check-slvt-bad

.PHONY: ci ci-model ci-cases ci-function ci-function-1200 ci-eco-function ci-eco-function-1200 ci-power-on

ci-model:
	python3 -m pytest model -q

# The committed cases must be what their generator writes.
ci-cases:
	python3 tests/cases/generate_cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	$(SIGNOFF_RUN) $(RELEASED_CONFIG_1000) --only $(CI_SIGNOFF_CHECKS) --out build/ci/function

# the bench again at 1.2 GHz; coverage and mutants read the same RTL
ci-function-1200:
	$(SIGNOFF_RUN) $(RELEASED_CONFIG) --only lock,design,bench --out build/ci/function_1200

# the same on the change's patched copy
ci-eco-function: $(ECO_COPY)/design.json
	$(SIGNOFF_RUN) signoff/$(DESIGN)_rules.toml --only $(CI_SIGNOFF_CHECKS) --out build/ci/eco_function

# the four-state power-on run on the patched copy's synthesized netlist, with
# the stated reset sequence and with the reset check's lengths
ci-power-on: $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-power-on POWER_ON_NETLIST=$(ECO_NETLIST) POWER_ON_DIR=$(CHECKS)/power_on_synth
	$(MAKE) --no-print-directory check-power-on-bad POWER_ON_NETLIST=$(ECO_NETLIST) POWER_ON_DIR=$(CHECKS)/power_on_synth

ci-eco-function-1200: $(ECO_COPY)/design.json
	$(SIGNOFF_RUN) signoff/$(DESIGN)_rules_1200.toml --only lock,design,bench --out build/ci/eco_function_1200

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
	    for step in $(CI_PART_STEPS); do \
	        echo "ci: $$step ($$part)"; \
	        if $(MAKE) --no-print-directory $$step PART=$$part; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "ci: $$step ($$part) failed"; fi; \
	    done; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# scan shift and reset checks
CHECKS = $(BUILD)/checks
SCAN_NETLIST = $(CHECKS)/7_detail_place.v
SCAN_DIR = $(CHECKS)/scan
CELL_MODELS = $(CHECKS)/cells/asap7sc7p5t_L.v $(CHECKS)/cells/asap7sc7p5t_SL.v
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.sv))
CELL_MODEL_FILES = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: check-scan check-scan-bad check-reset check-reset-bad

# The kit models only its RVT cells, and the LVT and SLVT cells behave alike,
# so the models are copied under their names. The copies leave out the clock
# gate, whose model in rtl/macros is the one the RTL benches use.
$(CHECKS)/cells/asap7sc7p5t_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_FILES) \
	    | sed -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@

$(CHECKS)/7_detail_place.v: $(RESULTS)/7_detail_place.odb $(FLOW_DIR)/write_netlist.tcl
	@mkdir -p $(CHECKS)/logs
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(call PNR_SCRIPT,$(CHECKS)/logs/write_netlist.log) $(FLOW_DIR)/write_netlist.tcl

# Each chain is traced in the netlist for its length, clock and polarity, and
# the shift testbench reads them as a package. Any netlist can be given as
# SCAN_NETLIST, such as the routed one.
check-scan: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 tb/scan_chains.py --netlist $(SCAN_NETLIST) --package $(SCAN_DIR)/scan_chains.sv
	$(call SIM_GATES,scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.sv \
	    tb/scan_shift_tb.sv) 2>&1 | tee $(SCAN_DIR)/shift.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

# Two broken copies of the netlist must be refused by the check itself, not
# by a crash of it: one with the scan inputs of two flops swapped, which the
# trace finds, and one with a scan enable left open, which only the shift finds.
check-scan-bad: $(SCAN_NETLIST)
	@for fault in swap cut; do \
	    folder=$(SCAN_DIR)/bad_$$fault; mkdir -p $$folder; \
	    python3 tests/cases/scan_bad/break_chain.py --netlist $(SCAN_NETLIST) --output $$folder/netlist.v \
	        --fault $$fault || exit 1; \
	    $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$$folder/netlist.v SCAN_DIR=$$folder \
	        > $$folder/check.log 2>&1; status=$$?; \
	    grep -E "^(scan chains|scan shift|SCAN)" $$folder/check.log; \
	    if [ $$status -ne 0 ] && grep -qE "^(scan chains: FAIL|SCAN FAIL)" $$folder/check.log; then \
	        echo "check-scan-bad: the $$fault netlist was refused, as it must be"; \
	    else \
	        echo "check-scan-bad: the $$fault netlist was not refused (exit $$status)"; exit 1; \
	    fi; \
	done

# The reset check runs the RTL from an unknown start through both resets.
RESET_DIR = $(CHECKS)/reset
RESET_RTL = $(RTL_FILES)

check-reset:
	@mkdir -p $(RESET_DIR)
	$(call SIM_RTL,reset_check_tb,$(RESET_RTL) $(MACRO_MODELS) tb/reset_check_tb.sv) 2>&1 | tee $(RESET_DIR)/reset.log
	@grep -q "^RESET PASS" $(RESET_DIR)/reset.log

# The patch takes the reset off m_axis_tvalid, in a copy of the RTL.
RESET_BAD_DIR = $(CHECKS)/reset_bad
RESET_BAD_OUTPUT = m_axis_tvalid

check-reset-bad:
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	@cp -r rtl $(RESET_BAD_DIR)/
	@patch -s -p1 -d $(RESET_BAD_DIR) < tests/cases/reset_bad/result_stream.patch
	@$(MAKE) --no-print-directory check-reset RESET_RTL="$(addprefix $(RESET_BAD_DIR)/,$(RTL_FILES))" \
	    RESET_DIR=$(RESET_BAD_DIR) > $(RESET_BAD_DIR)/check.log 2>&1; status=$$?; \
	grep -E "^(reset check|RESET)" $(RESET_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^reset check: $(RESET_BAD_OUTPUT) FAIL" $(RESET_BAD_DIR)/check.log; then \
	    echo "check-reset-bad: the missing reset of $(RESET_BAD_OUTPUT) was found, as it must be"; \
	else \
	    echo "check-reset-bad: the missing reset of $(RESET_BAD_OUTPUT) was not found (exit $$status)"; exit 1; \
	fi

# four-state run of the final netlist from power-on through both resets
include tb/power_on.mk
include tb/activity.mk

# hold buffers of a stage by the class of the end they serve, with the FF
# slack each end had with them taken out
HOLD_STAGE ?= $(FINAL_STAGE)
HOLD_TABLE = $(RESULTS)/reports/hold_$(HOLD_STAGE).tsv

.PHONY: hold-report
hold-report: $(RESULTS)/$(HOLD_STAGE).odb $(FLOW_DIR)/hold_report.tcl $(FLOW_DIR)/hold_summary.py
	@mkdir -p $(RESULTS)/reports
	HOLD_STAGE=$(HOLD_STAGE) HOLD_TABLE=$(HOLD_TABLE) $(call PNR_SCRIPT,$(RESULTS)/logs/hold_$(HOLD_STAGE).log) \
	    $(FLOW_DIR)/hold_report.tcl
	python3 $(FLOW_DIR)/hold_summary.py $(HOLD_TABLE) | tee $(RESULTS)/reports/hold_$(HOLD_STAGE).txt

# the clock branches of the registers at each end of the register-to-register
# hold repairs: ends from a hold table, arrivals at FF on a stage's layout
TRACE_STAGE ?= $(FINAL_STAGE)
TRACE_PARASITICS ?= extracted
TRACE_HOLD_TABLE ?= $(RESULTS)/reports/hold_$(FINAL_STAGE).tsv
TRACE_TABLE = $(RESULTS)/reports/hold_trace_$(TRACE_STAGE)_$(TRACE_PARASITICS).tsv

.PHONY: hold-trace
hold-trace: $(RESULTS)/$(TRACE_STAGE).odb $(FLOW_DIR)/hold_trace.tcl
	@mkdir -p $(RESULTS)/reports
	awk -F'\t' 'NR > 1 && $$2 == "register" {print $$1}' $(TRACE_HOLD_TABLE) > $(RESULTS)/reports/hold_trace_ends.txt
	TRACE_STAGE=$(TRACE_STAGE) TRACE_PARASITICS=$(TRACE_PARASITICS) TRACE_ENDS=$(RESULTS)/reports/hold_trace_ends.txt \
	    TRACE_TABLE=$(TRACE_TABLE) $(call PNR_SCRIPT,$(RESULTS)/logs/hold_trace_$(TRACE_STAGE)_$(TRACE_PARASITICS).log) \
	    $(FLOW_DIR)/hold_trace.tcl

# clock arrival at the SRAM clock pins
# Every SRAM clock pin is held to the part's reference at FF: release 2.0's
# part to its arrival on the release 1.0 layout
# (runs/memory_arrivals_release_1_0.tsv), the compact part to its lead on the
# registers' mean arrival in its own reference layout, within
# MEMORY_ALLOWANCE. make memory-reference writes the part's reference from the
# measured table. The bad case moves one pin 1 ps beyond the allowance and
# must fail.
MEMORY_STAGE ?= $(FINAL_STAGE)
MEMORY_TABLE = $(RESULTS)/reports/memory_arrivals_$(MEMORY_STAGE).tsv
MEMORY_CHECK = python3 $(FLOW_DIR)/check_memory_arrivals.py --$(MEMORY_REFERENCE_MODE) \
    $(if $(MEMORY_ALLOWANCE),--allowance $(MEMORY_ALLOWANCE))

.PHONY: memory-arrivals memory-arrivals-bad memory-reference
$(MEMORY_TABLE): $(RESULTS)/$(MEMORY_STAGE).odb $(FLOW_DIR)/memory_arrivals.tcl
	@mkdir -p $(RESULTS)/reports
	MEMORY_STAGE=$(MEMORY_STAGE) MEMORY_TABLE=$(MEMORY_TABLE) \
	    $(call PNR_SCRIPT,$(RESULTS)/logs/memory_arrivals_$(MEMORY_STAGE).log) $(FLOW_DIR)/memory_arrivals.tcl

memory-arrivals: $(MEMORY_TABLE)
	$(MEMORY_CHECK) $(MEMORY_TABLE) $(MEMORY_REFERENCE) | tee $(RESULTS)/reports/memory_arrivals_$(MEMORY_STAGE).txt

# MEMORY_RUN names the run that the reference comes from
MEMORY_RUN ?=
memory-reference: $(MEMORY_TABLE) $(FLOW_DIR)/memory_reference.py
	@test -n "$(MEMORY_RUN)" || { echo "memory reference: no MEMORY_RUN given"; exit 1; }
	python3 $(FLOW_DIR)/memory_reference.py $(MEMORY_TABLE) --stage $(MEMORY_STAGE) \
	    --commit $$(git rev-parse --short HEAD) --run $(MEMORY_RUN) --out $(MEMORY_REFERENCE)

MEMORY_BAD_LATER = $(shell python3 -c 'print($(or $(MEMORY_ALLOWANCE),0) + 1)')

memory-arrivals-bad:
	@mkdir -p $(RESULTS)/reports
	awk -F'\t' -v OFS='\t' -v later=$(MEMORY_BAD_LATER) \
	    '!done && $$1 ~ /clk$$/ {$$3 = sprintf("%.1f", $$3 + later); done = 1} {print}' \
	    $(MEMORY_REFERENCE) > $(RESULTS)/reports/memory_arrivals_bad.tsv
	@if $(MEMORY_CHECK) $(RESULTS)/reports/memory_arrivals_bad.tsv $(MEMORY_REFERENCE); then \
	    echo "memory-arrivals-bad: a pin $(MEMORY_BAD_LATER) ps later was not refused"; exit 1; \
	else echo "memory-arrivals-bad: a pin $(MEMORY_BAD_LATER) ps later was refused, as it must be"; fi

# clock gates and the share of registers behind them
CLOCK_GATES_STAGE ?= $(FINAL_STAGE)

.PHONY: clock-gates
clock-gates: $(RESULTS)/$(CLOCK_GATES_STAGE).odb $(FLOW_DIR)/clock_gates.tcl
	@mkdir -p $(RESULTS)/reports
	CLOCK_GATES_STAGE=$(CLOCK_GATES_STAGE) CLOCK_GATES_TABLE=$(RESULTS)/reports/clock_gates_$(CLOCK_GATES_STAGE).tsv \
	    $(call PNR_SCRIPT,$(RESULTS)/logs/clock_gates_$(CLOCK_GATES_STAGE).log) $(FLOW_DIR)/clock_gates.tcl \
	    | grep '^clock gates:'

# cell functions of the control units by unit
CELL_FUNCTIONS_STAGE ?= $(FINAL_STAGE)

.PHONY: cell-functions
cell-functions: $(RESULTS)/$(CELL_FUNCTIONS_STAGE).odb $(FLOW_DIR)/cell_functions.tcl
	@mkdir -p $(RESULTS)/reports
	CELL_FUNCTIONS_STAGE=$(CELL_FUNCTIONS_STAGE) \
	    $(call PNR_SCRIPT,$(RESULTS)/logs/cell_functions_$(CELL_FUNCTIONS_STAGE).log) $(FLOW_DIR)/cell_functions.tcl \
	    | sed -n '/^family/,/^cell functions:/p' | tee $(RESULTS)/reports/cell_functions_$(CELL_FUNCTIONS_STAGE).txt

# spare cells
# The table of every spare, the control registers and the chains is written
# from a database, and the verdict is Python's.
# On the changed layout the spares that the change took are held to its list.
SPARES_STAGE ?= $(FINAL_STAGE)
SPARES_DATABASE ?= $(RESULTS)/$(SPARES_STAGE).odb
SPARES_USED ?= $(if $(filter $(CHANGES),$(SPARES_STAGE)),$(RESULTS)/$(SPARES_STAGE).spares.tsv)
SPARES_FOLDER ?= $(RESULTS)/reports
SPARES_CHECK = python3 $(FLOW_DIR)/check_spares.py --gates $(SPARE_GATES) --high-gates $(SPARE_HIGH_GATES) \
    --flop $(SPARE_FLOP) --flops $(SPARE_FLOPS) --tie-low $(SPARE_TIE_LOW) --tie-high $(SPARE_TIE_HIGH) \
    --reach $(SPARE_REACH) --halo $(MACRO_HALO_X) $(MACRO_HALO_Y)

# digests of the base and the changed layouts and their GDS, with the thread
# counts and tool versions they were built with. A rebuild of a release must
# match the table committed with it; the bad case changes one digest and must
# fail.
DIGEST_FILES = $(sort $(RESULTS)/12_eco.def $(RESULTS)/12_eco.gds $(RESULTS)/$(FINAL_STAGE).def $(RESULTS)/$(FINAL_STAGE).gds)
DIGESTS_RUN = python3 $(FLOW_DIR)/digests.py $(DIGEST_FILES) --setting THREADS=$(THREADS) \
    --setting ROUTE_THREADS=$(ROUTE_THREADS) --versions $(RESULTS)/reports/versions.txt

.PHONY: digests check-digests check-digests-bad
digests: $(RESULTS)/$(FINAL_STAGE).gds
	@mkdir -p $(RESULTS)/reports
	{ $(TOOL_VERSIONS); printf 'openroad %s\n' "$$(openroad -version 2>&1 | head -n 1)"; klayout -v 2>&1 | head -n 1; } > $(RESULTS)/reports/versions.txt
	$(DIGESTS_RUN) --out $(RESULTS)/reports/digests.txt

check-digests: digests
	$(DIGESTS_RUN) --out $(RESULTS)/reports/digests.txt --against $(RELEASE_DIGESTS)

check-digests-bad: digests
	awk '!done && $$1 == "sha256" {$$2 = sprintf("%064d", 0); done = 1} {print}' $(RELEASE_DIGESTS) \
	    > $(RESULTS)/reports/digests_bad.txt
	@if $(DIGESTS_RUN) --out $(RESULTS)/reports/digests_check.txt --against $(RESULTS)/reports/digests_bad.txt; then \
	    echo "check-digests-bad: a changed digest was not refused"; exit 1; \
	else echo "check-digests-bad: a changed digest was refused, as it must be"; fi

# the spare groups drawn over the memories, from the routed layout; after a
# metal-only change also the layout with the spares that it used ringed in blue
.PHONY: spares-picture
spares-picture: $(RESULTS)/reports/spares.png $(if $(SPARES_USED),$(RESULTS)/reports/$(FINAL_STAGE)_spares.png)

$(RESULTS)/reports/$(FINAL_STAGE)_spares.png: $(RESULTS)/$(FINAL_STAGE).odb $(RESULTS)/$(FINAL_STAGE).spares.tsv \
    $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/mark_picture.py
	PICTURE_STAGE=$(FINAL_STAGE) PICTURE_OUT=$(RESULTS)/reports/$(FINAL_STAGE)_die.png $(VIEWER_RUN) \
	    $(FLOW_DIR)/picture.tcl > $(RESULTS)/logs/picture_$(FINAL_STAGE)_die.log 2>&1
	python3 $(FLOW_DIR)/mark_picture.py --def $(RESULTS)/$(FINAL_STAGE).def --used $(RESULTS)/$(FINAL_STAGE).spares.tsv \
	    --image $(RESULTS)/reports/$(FINAL_STAGE)_die.png --out $@

$(RESULTS)/reports/spares.png: $(RESULTS)/$(FINAL_STAGE).odb $(SPARES_USED) $(FLOW_DIR)/spares_picture.py
	python3 $(FLOW_DIR)/spares_picture.py --def $(RESULTS)/$(FINAL_STAGE).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --svg $(RESULTS)/reports/spares.svg
	magick $(RESULTS)/reports/spares.svg -resize 800x PNG8:$@

.PHONY: spares spares-bad
spares: $(SPARES_DATABASE) $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/check_spares.py
	@mkdir -p $(SPARES_FOLDER) $(RESULTS)/logs
	rm -f $(SPARES_FOLDER)/spares.tsv
	SPARES_DATABASE=$(SPARES_DATABASE) SPARES_TABLE=$(SPARES_FOLDER)/spares.tsv \
	    $(call PNR_SCRIPT,$(SPARES_FOLDER)/spares.log) $(FLOW_DIR)/spares.tcl > /dev/null
	$(SPARES_CHECK) $(if $(SPARES_USED),--used $(SPARES_USED)) $(SPARES_FOLDER)/spares.tsv | tee $(SPARES_FOLDER)/spares.txt

# Broken copies of the routed database must be refused by the check itself:
# a spare gate that drives a scheduler gate, a group with a gate gone, a spare
# flop clocked from a gated branch, a spare no longer FIXED and one moved into
# a memory halo. The use copy takes a spare as a metal fix would and writes
# its list. It must pass with that list and be refused without it or with one
# pin listed on the wrong net. A list that still has a spare on its ties, and
# the same list cut short, must be refused on the routed database.
# The changed layout (SPARES_BAD_CHANGED) must pass with its own list. Its
# list is refused with the taken flop written as a gate, and with a gate
# written as a flop. The clock_flop copy moves the patch flop to the nearest
# free spare flop on clk and lists it on ring_clk, which must be refused for
# its clock. Five copies break the taken flop itself and must be refused for
# the rule each breaks: its clock moved behind a clock gate or onto the port
# net ahead of the tree, its scan enable tied low, and its output cut from the
# scan successor or from the patch. Each copy writes its list as the layout
# then stands. These cases run by default when FINAL_STAGE is a change, and
# at any stage with SPARES_BAD_CHANGED=$(RESULTS)/14_metal_eco.odb given.
SPARES_BAD = $(BUILD)/spares_bad
SPARES_BAD_DATABASE ?= $(RESULTS)/12_eco.odb
SPARES_BAD_FAULTS = drive missing clock placed halo use
SPARES_BAD_LIST = tests/cases/spares_bad/used_on_ties.tsv
SPARES_BAD_CHANGED ?= $(if $(CHANGED),$(RESULTS)/$(FINAL_STAGE).odb)
SPARES_BAD_CHANGED_USED = $(patsubst %.odb,%.spares.tsv,$(SPARES_BAD_CHANGED))
SPARES_BAD_TAKEN_FAULTS = clock_flop taken_gated taken_unbuffered taken_tied_enable taken_no_successor taken_no_patch

spares-bad: $(SPARES_BAD_DATABASE) $(SPARES_BAD_CHANGED) $(SPARES_BAD_CHANGED_USED)
	@run() { \
	    mkdir -p $(SPARES_BAD)/$$1; \
	    $(MAKE) --no-print-directory spares SPARES_DATABASE=$$2 SPARES_FOLDER=$(SPARES_BAD)/$$1 SPARES_USED=$$3 \
	        > $(SPARES_BAD)/$$1/check.log 2>&1; status=$$?; \
	    grep -E "^(FAIL|spares: (passed|failed|the used list|can't))" $(SPARES_BAD)/$$1/check.log; \
	}; \
	refused() { \
	    run "$$@"; \
	    if [ $$status -ne 0 ] && grep -q "$$4" $(SPARES_BAD)/$$1/check.log; then \
	        echo "spares-bad: the $$1 case was refused, as it must be"; \
	    else \
	        echo "spares-bad: the $$1 case was not refused (exit $$status)"; exit 1; \
	    fi; \
	}; \
	for fault in $(SPARES_BAD_FAULTS); do \
	    folder=$(SPARES_BAD)/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	    SPARES_FAULT=$$fault SPARES_DATABASE=$(SPARES_BAD_DATABASE) SPARES_COPY=$$folder/12_eco.odb \
	        $(call PNR_SCRIPT,$$folder/break.log) tests/cases/spares_bad/break_spares.tcl > $$folder/break.txt \
	        || { echo "spares-bad: the $$fault copy could not be made"; exit 1; }; \
	    read -r _ _ _ name group detail < <(grep "^spares bad:" $$folder/break.txt); \
	    [ -n "$$name" ] || { echo "spares-bad: the $$fault copy names no spare"; exit 1; }; \
	    echo "spares-bad: $$fault, $$name of group $$group $$detail"; \
	    case $$fault in \
	        drive) refused drive $$folder/12_eco.odb "" "^FAIL spare $$name output drives" ;; \
	        missing) refused missing $$folder/12_eco.odb "" "^FAIL group $$group holds 0 of" ;; \
	        clock) refused clock $$folder/12_eco.odb "" "^FAIL spare $$name is clocked through the clock gate" ;; \
	        placed) refused placed $$folder/12_eco.odb "" "^FAIL spare $$name is PLACED, not FIXED" ;; \
	        halo) refused halo $$folder/12_eco.odb "" "^FAIL spare $$name lies in a macro halo" ;; \
	        use) \
	            run use_listed $$folder/12_eco.odb $$folder/used.tsv; \
	            if [ $$status -eq 0 ]; then echo "spares-bad: the use copy passed with its list, as it must"; \
	            else echo "spares-bad: the use copy failed with its list (exit $$status)"; exit 1; fi; \
	            refused use_unlisted $$folder/12_eco.odb "" "^FAIL spare $$name input A is on "; \
	            sed -E 's/,B=[^,]*,/,B=spare_0_low,/' $$folder/used.tsv > $$folder/used_wrong_net.tsv; \
	            refused use_wrong_net $$folder/12_eco.odb $$folder/used_wrong_net.tsv \
	                "^FAIL used spare $$name pin B is on .*, not on spare_0_low" ;; \
	    esac; \
	done; \
	refused list_on_ties $(SPARES_BAD_DATABASE) $(SPARES_BAD_LIST) "^FAIL used spare spare_34_5 input A is on the tie net"; \
	mkdir -p $(SPARES_BAD)/list_cut; grep -v "^end" $(SPARES_BAD_LIST) > $(SPARES_BAD)/list_cut/used.tsv; \
	refused list_cut $(SPARES_BAD_DATABASE) $(SPARES_BAD)/list_cut/used.tsv "^spares: the used list .* is cut short"; \
	if [ -z "$(SPARES_BAD_CHANGED)" ]; then \
	    echo "spares-bad: no changed layout given (SPARES_BAD_CHANGED), its list and the taken flop's copies are not tried"; \
	else \
	    run changed_listed $(SPARES_BAD_CHANGED) $(SPARES_BAD_CHANGED_USED); \
	    if [ $$status -eq 0 ]; then echo "spares-bad: the changed layout passed with its list, as it must"; \
	    else echo "spares-bad: the changed layout failed with its list (exit $$status)"; exit 1; fi; \
	    read -r _ taken _ < <(grep "^flop" $(SPARES_BAD_CHANGED_USED)); \
	    [ -n "$$taken" ] || { echo "spares-bad: $(SPARES_BAD_CHANGED_USED) lists no flop"; exit 1; }; \
	    mkdir -p $(SPARES_BAD)/list_flop_as_gate $(SPARES_BAD)/list_gate_as_flop; \
	    awk -F'\t' -v OFS='\t' '$$1 == "flop" {$$1 = "used"; $$6 = $$7; NF = 6} {print}' \
	        $(SPARES_BAD_CHANGED_USED) > $(SPARES_BAD)/list_flop_as_gate/used.tsv; \
	    refused list_flop_as_gate $(SPARES_BAD_CHANGED) $(SPARES_BAD)/list_flop_as_gate/used.tsv \
	        "^FAIL used spare $$taken is the flop .*, listed as a gate"; \
	    read -r _ gate _ < <(grep -m 1 "^used" $(SPARES_BAD_CHANGED_USED)); \
	    awk -F'\t' -v OFS='\t' -v gate="$$gate" '$$2 == gate {$$1 = "flop"; $$7 = $$6; $$6 = "ring_clk"} {print}' \
	        $(SPARES_BAD_CHANGED_USED) > $(SPARES_BAD)/list_gate_as_flop/used.tsv; \
	    refused list_gate_as_flop $(SPARES_BAD_CHANGED) $(SPARES_BAD)/list_gate_as_flop/used.tsv \
	        "^FAIL used spare $$gate is the gate .*, listed as a flop on ring_clk"; \
	    for fault in $(SPARES_BAD_TAKEN_FAULTS); do \
	        folder=$(SPARES_BAD)/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	        SPARES_FAULT=$$fault SPARES_DATABASE=$(SPARES_BAD_CHANGED) SPARES_USED=$(SPARES_BAD_CHANGED_USED) \
	            SPARES_COPY=$$folder/changed.odb \
	            $(call PNR_SCRIPT,$$folder/break.log) tests/cases/spares_bad/break_spares.tcl > $$folder/break.txt \
	            || { echo "spares-bad: the $$fault copy could not be made"; exit 1; }; \
	        read -r _ _ _ name group detail < <(grep "^spares bad:" $$folder/break.txt); \
	        [ -n "$$name" ] || { echo "spares-bad: the $$fault copy names no spare"; exit 1; }; \
	        echo "spares-bad: $$fault, $$name of group $$group $$detail"; \
	        case $$fault in \
	            clock_flop) rule="is clocked from clk, not from ring_clk" ;; \
	            taken_gated) rule="is clocked through the clock gate" ;; \
	            taken_unbuffered) rule="has its clock from .*, not from a leaf buffer of the tree" ;; \
	            taken_tied_enable) rule="has its scan enable from .*, not from scan_en" ;; \
	            taken_no_successor) rule="output no longer drives its scan successor" ;; \
	            taken_no_patch) rule="output drives no load of the patch" ;; \
	            *) echo "spares-bad: no rule is named for the $$fault copy"; exit 1 ;; \
	        esac; \
	        refused $$fault $$folder/changed.odb $$folder/used.tsv "^FAIL used spare $$name $$rule"; \
	    done; \
	fi

# mask layers that the metal change alters, by an XOR of the two streams
# Neither a front-end layer nor a metal or via above M4 may differ.
MASKS_BASE ?= $(RESULTS)/12_eco.gds
# the highest metal that the changes may alter, set by part
MASKS_GOAL ?= M4
MASKS_CHANGED ?= $(RESULTS)/$(FINAL_STAGE).gds
MASKS_REPORT ?= $(RESULTS)/reports/masks.txt
MASK_XOR = $(or $(PYTHON_EXE),python3) $(FLOW_DIR)/mask_xor.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --tech-lef $(TECH_LEF) --top $(DESIGN) --threads $(THREADS)

.PHONY: masks masks-bad
masks: $(MASKS_BASE) $(MASKS_CHANGED) $(FLOW_DIR)/mask_xor.py
	@mkdir -p $(dir $(MASKS_REPORT))
	$(MASK_XOR) --goal $(MASKS_GOAL) --report $(MASKS_REPORT) $(MASKS_BASE) $(MASKS_CHANGED)

# The base against itself must differ nowhere, and against a copy with one
# M2 rectangle added only on M2. Copies with a gate rectangle and with an M5
# rectangle added must be refused with the layer named. The rectangle lies in the die's corner,
# outside the core, where neither layer has shapes.
MASKS_BAD = $(BUILD)/masks_bad
MASKS_BAD_BOX = 0.2 0.2 0.4 0.3

masks-bad: $(MASKS_BASE) $(FLOW_DIR)/mask_xor.py
	@mkdir -p $(MASKS_BAD)
	@$(MASK_XOR) --report $(MASKS_BAD)/itself.txt $(MASKS_BASE) $(MASKS_BASE) > $(MASKS_BAD)/itself.log 2>&1; status=$$?; \
	grep -E "^(differ|highest|masks: [0-9])" $(MASKS_BAD)/itself.log; \
	if [ $$status -eq 0 ] && grep -qx "differ: none" $(MASKS_BAD)/itself.txt; then \
	    echo "masks-bad: the base against itself differs nowhere, as it must"; \
	else echo "masks-bad: the base against itself did not pass clean (exit $$status)"; exit 1; fi
	$(MASK_XOR) $(MASKS_BASE) --add 20/0 $(MASKS_BAD_BOX) --write $(MASKS_BAD)/metal2.gds
	@$(MASK_XOR) --report $(MASKS_BAD)/metal2.txt $(MASKS_BASE) $(MASKS_BAD)/metal2.gds > $(MASKS_BAD)/metal2.log 2>&1; status=$$?; \
	grep -E "^(20/0 |differ|highest|masks: [0-9])" $(MASKS_BAD)/metal2.log; \
	if [ $$status -eq 0 ] && grep -qx "differ: 20/0 M2 drawing" $(MASKS_BAD)/metal2.txt; then \
	    echo "masks-bad: the M2 copy differs on M2 alone, as it must"; \
	else echo "masks-bad: the M2 copy did not differ on M2 alone (exit $$status)"; exit 1; fi
	$(MASK_XOR) $(MASKS_BASE) --add 7/0 $(MASKS_BAD_BOX) --write $(MASKS_BAD)/gate.gds
	@$(MASK_XOR) --report $(MASKS_BAD)/gate.txt $(MASKS_BASE) $(MASKS_BAD)/gate.gds > $(MASKS_BAD)/gate.log 2>&1; status=$$?; \
	grep -E "^(7/0 |differ|FAIL|masks: )" $(MASKS_BAD)/gate.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL front-end layer 7/0 (Gate drawing) differs" $(MASKS_BAD)/gate.txt; then \
	    echo "masks-bad: the gate copy was refused, as it must be"; \
	else echo "masks-bad: the gate copy was not refused (exit $$status)"; exit 1; fi
	$(MASK_XOR) $(MASKS_BASE) --add 50/0 $(MASKS_BAD_BOX) --write $(MASKS_BAD)/metal5.gds
	@$(MASK_XOR) --report $(MASKS_BAD)/metal5.txt $(MASKS_BASE) $(MASKS_BAD)/metal5.gds > $(MASKS_BAD)/metal5.log 2>&1; status=$$?; \
	grep -E "^(50/0 |differ|FAIL|masks: )" $(MASKS_BAD)/metal5.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL M5 differs, above M4" $(MASKS_BAD)/metal5.txt; then \
	    echo "masks-bad: the M5 copy was refused, as it must be"; \
	else echo "masks-bad: the M5 copy was not refused (exit $$status)"; exit 1; fi

# power over the busy and idle parts of the power workload
# A probe beside the bench prints the pass starts; the busy window is the
# longest run of back-to-back passes and the idle window follows it. Each
# window is a sign-off power run of its own on the routed layout, once for
# each grade, with the grade's clock in the workload.
POWER_DIR = $(BUILD)/power
grade_design = $(if $(CHANGED),$(ECO_COPY)/)$(if $(filter 1200,$(1)),design_1200.json,design.json)
grade_config = $(if $(filter 1200,$(1)),$(SIGNOFF_CONFIG),$(SIGNOFF_CONFIG_1000))
grade_out = $(if $(filter 1200,$(1)),$(SIGNOFF_OUT),$(SIGNOFF_OUT_1000))
grade_period = $(if $(filter 1200,$(1)),0.833,1)

# The grades' targets stay out of .PHONY, because make looks for no pattern
# rule for a phony target; no file of their names is ever made.
.PHONY: power-windows
power-windows: $(addprefix power-windows-,$(SIGNOFF_GRADES))

power-windows-%: $(RESULTS)/$(FINAL_STAGE).gds
	@rm -rf $(POWER_DIR)/$* && mkdir -p $(POWER_DIR)/$*
	files="$$(python3 -c 'import json; d = json.load(open("$(call grade_design,$*)")); print(" ".join(d["files"] + d["bench"]["files"]))')"; \
	$(call SIM_RTL,power_windows,$$files flow/power_windows.sv +case=power +period_ns=$(call grade_period,$*)) \
	    > $(POWER_DIR)/$*/workload.log 2>&1
	python3 $(FLOW_DIR)/power_windows.py --log $(POWER_DIR)/$*/workload.log --config $(call grade_config,$*) \
	    --folder $(POWER_DIR)/$*
	for window in busy idle; do \
	    $(SIGNOFF_RUN) $(POWER_DIR)/$*/$$window.toml --only power --out $(POWER_DIR)/$*/$$window \
	        > $(POWER_DIR)/$*/$$window.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*/$$window.log; exit 1; }; \
	done
	python3 $(FLOW_DIR)/power_classes.py whole=$(call grade_out,$*) busy=$(POWER_DIR)/$*/busy idle=$(POWER_DIR)/$*/idle \
	    --windows $(POWER_DIR)/$*/windows.txt --period-ns $(call grade_period,$*) | tee $(POWER_DIR)/$*/classes.tsv

# hand-off check
# The views are tried as the chip integrator gets them: a fresh session for
# each corner and mode, with only the views and the kit, and a top that wires
# every pin of the block to a port of its own. The same top is timed again
# with the routed netlist and its parasitics in place of the views, and every
# port's slack from the views is held to the block's.
HANDOFF_VIEWS ?= $(HANDOFF)
HANDOFF_LEF ?= $(HANDOFF_VIEWS)/$(DESIGN).lef
HANDOFF_SLOW_LIB ?= $(HANDOFF_VIEWS)/$(DESIGN)_slow.lib
HANDOFF_FAST_LIB ?= $(HANDOFF_VIEWS)/$(DESIGN)_fast.lib
HANDOFF_SDC ?= $(HANDOFF_VIEWS)/$(DESIGN).sdc
HANDOFF_CHECK ?= $(BUILD)/handoff_check/views
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
# the grade whose constraints and budgets the top takes: the views are written
# from the constraints that the part is closed at, and for release 2.0's part
# check-handoff-1000 takes the same views with the 1.0 GHz ones
HANDOFF_GRADE ?= $(HANDOFF_GRADE_NAME)
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
# the layout as sign-off names it among its inputs
HANDOFF_SIGNOFF_GDS = $(RESULTS)/$(FINAL_STAGE).gds
CHECK_HANDOFF = python3 $(FLOW_DIR)/check_handoff.py
# most that a view may be more optimistic than the block, in ps, for the
# interpolation in the views' tables (runs/handoff_check.rst)
HANDOFF_ALLOWANCE = 2

.PHONY: check-handoff check-handoff-1000 check-handoff-bad check-handoff-bad-timing

check-handoff-1000:
	$(MAKE) --no-print-directory check-handoff HANDOFF_GRADE="1.0 GHz" HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_1000.sdc \
	    HANDOFF_FUNC_SDC=$(FUNC_SDC_1000) HANDOFF_SIGNOFF=$(SIGNOFF_OUT_1000) HANDOFF_CHECK=$(BUILD)/handoff_check/views_1000

check-handoff: THREADS = 4
check-handoff:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)/logs
	$(CHECK_HANDOFF) prepare --design $(DESIGN) --lef $(HANDOFF_LEF) --sdc $(HANDOFF_SDC) \
	    --liberty $(HANDOFF_SLOW_LIB) $(HANDOFF_FAST_LIB) --func-sdc $(HANDOFF_FUNC_SDC) --shift-sdc $(SHIFT_SDC) \
	    --integration doc/integration.rst --interface doc/interface.rst --grade "$(HANDOFF_GRADE)" \
	    $(if $(INTEGRATION_SECTION),--section "$(INTEGRATION_SECTION)") \
	    --folder $(HANDOFF_CHECK)
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then library=$(HANDOFF_SLOW_LIB); cells="$(LIBERTY_FILES)"; \
	    else library=$(HANDOFF_FAST_LIB); cells="$(FAST_LIBERTY_FILES)"; fi; \
	    for mode in func shift; do \
	        for side in views flat; do \
	            HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LIBERTY=$$library \
	            HANDOFF_NETLIST=$(RESULTS)/$(FINAL_STAGE).v HANDOFF_PARASITICS=$(RESULTS)/$(FINAL_STAGE).spef \
	            HANDOFF_CELL_LIBERTY="$$cells" CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SIDE=$$side \
	                $(call PNR_SCRIPT,$(HANDOFF_CHECK)/logs/$${side}_$${mode}_$$corner.log) $(FLOW_DIR)/check_handoff.tcl \
	                > /dev/null || { echo "handoff check: the $$side session of $$mode at the $$corner corner stopped"; \
	                exit 1; }; \
	        done; \
	    done; \
	done
	@if $(PNR_UNMATCHED) $(HANDOFF_CHECK)/logs/*.log; then echo "handoff check: a constraint matches nothing"; exit 1; fi
	$(CHECK_HANDOFF) judge --folder $(HANDOFF_CHECK) --signoff $(HANDOFF_SIGNOFF) --gds $(HANDOFF_VIEWS)/$(DESIGN).gds \
	    --signoff-gds $(HANDOFF_SIGNOFF_GDS) --allowance $(HANDOFF_ALLOWANCE)
	$(MAKE) --no-print-directory check-abstract

# A copy of the LEF with s_axis_tvalid mirrored onto the east edge must be
# refused by the pin check itself, whatever else the check finds.
HANDOFF_BAD_PIN = s_axis_tvalid

check-handoff-bad:
	@rm -rf $(BUILD)/handoff_check/bad && mkdir -p $(BUILD)/handoff_check/bad
	@$(CHECK_HANDOFF) move-pin --lef $(HANDOFF_LEF) --pin $(HANDOFF_BAD_PIN) --axis x \
	    --output $(BUILD)/handoff_check/bad/$(DESIGN).lef
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LEF=$(BUILD)/handoff_check/bad/$(DESIGN).lef \
	    HANDOFF_CHECK=$(BUILD)/handoff_check/bad/views > $(BUILD)/handoff_check/bad/check.log 2>&1; status=$$?; \
	grep -E "^(FAIL|handoff check)" $(BUILD)/handoff_check/bad/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pin $(HANDOFF_BAD_PIN): east edge on M4, expected west edge on M4" \
	    $(BUILD)/handoff_check/bad/check.log; then \
	    echo "check-handoff-bad: the moved pin was found, as it must be"; \
	else \
	    echo "check-handoff-bad: the moved pin was not found (exit $$status)"; exit 1; \
	fi

# A copy of the FF view with the hold check of m_axis_tready 10 ps shorter
# must be refused by the comparison with the block, at that port alone and in
# both modes, which share the view.
HANDOFF_BAD_TIMING_PIN = m_axis_tready
HANDOFF_BAD_TIMING = $(BUILD)/handoff_check/bad_timing

check-handoff-bad-timing:
	@rm -rf $(HANDOFF_BAD_TIMING) && mkdir -p $(HANDOFF_BAD_TIMING)
	@$(CHECK_HANDOFF) move-check --lib $(HANDOFF_FAST_LIB) --pin $(HANDOFF_BAD_TIMING_PIN) --check hold --by -10 \
	    --output $(HANDOFF_BAD_TIMING)/$(DESIGN)_fast.lib
	@$(MAKE) --no-print-directory check-handoff HANDOFF_FAST_LIB=$(HANDOFF_BAD_TIMING)/$(DESIGN)_fast.lib \
	    HANDOFF_CHECK=$(HANDOFF_BAD_TIMING)/views > $(HANDOFF_BAD_TIMING)/check.log 2>&1; status=$$?; \
	grep -E "^(FAIL|handoff check)" $(HANDOFF_BAD_TIMING)/check.log; \
	faults=$$(grep -c "^FAIL" $(HANDOFF_BAD_TIMING)/check.log); \
	found=$$(grep -c "^FAIL [a-z]* FF $(HANDOFF_BAD_TIMING_PIN) hold: .* optimistic" $(HANDOFF_BAD_TIMING)/check.log); \
	if [ $$status -ne 0 ] && [ $$found -gt 0 ] && [ $$found -eq $$faults ]; then \
	    echo "check-handoff-bad-timing: the optimistic hold check was found, as it must be"; \
	else \
	    echo "check-handoff-bad-timing: the optimistic hold check was not found alone (exit $$status)"; exit 1; \
	fi

# outline and pins
# The one layout of both grades keeps release 1.4's outline and pins, so its
# hand-off LEF is compared with release 1.4's committed view shape by shape.
# The compact part keeps release 2.1's outline and pins: its hand-off LEF is
# byte-equal to release 2.1's compact view but for the obstructions. A copy of
# release 2.0's view with the clock pin one track away, and a copy of the
# compact view with its clock pin one track away, must be refused; a copy of
# the compact view with one obstruction changed must pass.
OUTLINE_REFERENCE = $(BUILD)/outline/reference.lef
COMPARE_LEF = python3 $(FLOW_DIR)/compare_lef.py
OUTLINE_FLAGS = --$(OUTLINE_COMPARE)

.PHONY: check-outline check-outline-bad
check-outline: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(dir $(OUTLINE_REFERENCE))
	git show $(OUTLINE_RELEASE):$(OUTLINE_VIEW) > $(OUTLINE_REFERENCE)
	$(COMPARE_LEF) $(OUTLINE_FLAGS) $(OUTLINE_REFERENCE) $(HANDOFF)/$(DESIGN).lef

check-outline-bad: check-outline-bad-$(OUTLINE_COMPARE)

check-outline-bad-shapes:
	@mkdir -p $(BUILD)/outline
	@sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  48.192 0 48.216 0.084/RECT  48.240 0 48.264 0.084/' views/$(DESIGN).lef \
	    > $(BUILD)/outline/moved_clk.lef
	@$(COMPARE_LEF) views/$(DESIGN).lef $(BUILD)/outline/moved_clk.lef > $(BUILD)/outline/bad.log 2>&1; status=$$?; \
	cat $(BUILD)/outline/bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pin clk shapes" $(BUILD)/outline/bad.log; then \
	    echo "check-outline-bad: the moved clock pin was refused, as it must be"; \
	else echo "check-outline-bad: the moved clock pin was not refused (exit $$status)"; exit 1; fi

check-outline-bad-header-pins:
	@mkdir -p $(BUILD)/outline
	@git show $(OUTLINE_RELEASE):$(OUTLINE_VIEW) > $(OUTLINE_REFERENCE)
	@sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  $(OUTLINE_CLOCK_RECT)/RECT  $(OUTLINE_CLOCK_MOVED)/' $(VIEWS_DIR)/$(DESIGN).lef \
	    > $(BUILD)/outline/moved_clk.lef
	@awk '/^  OBS$$/ {inside = 1} inside && !done && /RECT/ {sub(/RECT  0 0 /, "RECT  0 0.054 "); done = 1} {print}' \
	    $(VIEWS_DIR)/$(DESIGN).lef > $(BUILD)/outline/changed_obstruction.lef
	@cmp -s $(VIEWS_DIR)/$(DESIGN).lef $(BUILD)/outline/moved_clk.lef && { echo "check-outline-bad: the clock pin was not moved"; exit 1; } || true
	@cmp -s $(VIEWS_DIR)/$(DESIGN).lef $(BUILD)/outline/changed_obstruction.lef && { echo "check-outline-bad: no obstruction was changed"; exit 1; } || true
	@$(COMPARE_LEF) --header-pins $(OUTLINE_REFERENCE) $(BUILD)/outline/moved_clk.lef > $(BUILD)/outline/bad.log 2>&1; status=$$?; \
	cat $(BUILD)/outline/bad.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL line .* differs: '        RECT  $(OUTLINE_CLOCK_MOVED) ;'" $(BUILD)/outline/bad.log; then \
	    echo "check-outline-bad: the moved clock pin was refused, as it must be"; \
	else echo "check-outline-bad: the moved clock pin was not refused (exit $$status)"; exit 1; fi
	@$(COMPARE_LEF) --header-pins $(OUTLINE_REFERENCE) $(BUILD)/outline/changed_obstruction.lef; status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-outline-bad: the changed obstruction passed, as it must"; \
	else echo "check-outline-bad: the changed obstruction was refused (exit $$status)"; exit 1; fi

# Copies of the part's committed view with two east pins swapped and with a
# west pin moved to the east edge must be refused by the order comparison.
OUTLINE_BAD_SWAP = m_axis_tdata[0] m_axis_tdata[10]
OUTLINE_BAD_MOVE = s_axis_tdata[0]

check-outline-bad-edges-order:
	@mkdir -p $(BUILD)/outline
	@git show $(OUTLINE_RELEASE):$(OUTLINE_VIEW) > $(OUTLINE_REFERENCE)
	@python3 $(FLOW_DIR)/break_lef.py --lef $(VIEWS_DIR)/$(DESIGN).lef --swap $(OUTLINE_BAD_SWAP) \
	    --output $(BUILD)/outline/swapped.lef
	@python3 $(FLOW_DIR)/break_lef.py --lef $(VIEWS_DIR)/$(DESIGN).lef --to-east $(OUTLINE_BAD_MOVE) \
	    --output $(BUILD)/outline/moved.lef
	@for case in swapped moved; do \
	    $(COMPARE_LEF) --edges-order $(OUTLINE_REFERENCE) $(BUILD)/outline/$$case.lef > $(BUILD)/outline/$$case.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|outline check)" $(BUILD)/outline/$$case.log; \
	    if [ $$case = swapped ]; then expected="^FAIL east edge order: pin m_axis_tdata\[0\]"; \
	    else expected="^FAIL pin s_axis_tdata\[0\] is on the east edge"; fi; \
	    if [ $$status -eq 1 ] && grep -q "$$expected" $(BUILD)/outline/$$case.log; then \
	        echo "check-outline-bad: the $$case copy was refused, as it must be"; \
	    else echo "check-outline-bad: the $$case copy was not refused (exit $$status)"; exit 1; fi; \
	done

# SLVT share
# The specification allows SLVT on at most 35% of the cells, counted from the
# routed DEF without taps, fillers and memories, and reported by unit. A copy
# of the DEF with every cell made SLVT must be refused.
SLVT_LIMIT = 35
SLVT_CHECK = python3 $(FLOW_DIR)/slvt_share.py --limit $(SLVT_LIMIT) --macros $(MACROS)

.PHONY: check-slvt check-slvt-bad
check-slvt: $(RESULTS)/$(FINAL_STAGE).odb
	@mkdir -p $(RESULTS)/reports
	$(SLVT_CHECK) --def $(RESULTS)/$(FINAL_STAGE).def --out $(RESULTS)/reports/slvt_$(FINAL_STAGE).txt

SLVT_BAD_STAGE = 6_scan_stitch
check-slvt-bad: $(RESULTS)/$(SLVT_BAD_STAGE).odb
	@mkdir -p $(BUILD)/slvt_bad
	@sed -E 's/^( *- \S+ \S+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(RESULTS)/$(SLVT_BAD_STAGE).def > $(BUILD)/slvt_bad/all_slvt.def
	@$(SLVT_CHECK) --def $(BUILD)/slvt_bad/all_slvt.def --out $(BUILD)/slvt_bad/slvt.txt > $(BUILD)/slvt_bad/check.log 2>&1; \
	status=$$?; tail -n 2 $(BUILD)/slvt_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^slvt check: failed" $(BUILD)/slvt_bad/check.log; then \
	    echo "check-slvt-bad: the all-SLVT copy was refused, as it must be"; \
	else echo "check-slvt-bad: the all-SLVT copy was not refused (exit $$status)"; exit 1; fi

# abstract against layout
# The delivered LEF is compared shape by shape with the delivered GDS, which
# the chip takes to DRC and LVS while its router sees only the LEF.
ABSTRACT_CHECK = $(BUILD)/abstract_check
CHECK_ABSTRACT = $(or $(PYTHON_EXE),python3) $(FLOW_DIR)/check_abstract.py
ABSTRACT_ARGUMENTS = --design $(DESIGN) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: check-abstract check-abstract-bad

check-abstract:
	$(CHECK_ABSTRACT) check $(ABSTRACT_ARGUMENTS) --lef $(HANDOFF_LEF) --gds $(HANDOFF_VIEWS)/$(DESIGN).gds

# A copy of the LEF with one pin a routing track away must be refused by the
# comparison itself, not by a crash of it.
ABSTRACT_BAD_PIN = s_axis_tvalid

check-abstract-bad:
	@rm -rf $(ABSTRACT_CHECK)/bad && mkdir -p $(ABSTRACT_CHECK)/bad
	@$(CHECK_ABSTRACT) move-pin --lef $(HANDOFF_LEF) --tech-lef $(TECH_LEF) --pin $(ABSTRACT_BAD_PIN) \
	    --output $(ABSTRACT_CHECK)/bad/$(DESIGN).lef
	@$(CHECK_ABSTRACT) check $(ABSTRACT_ARGUMENTS) --lef $(ABSTRACT_CHECK)/bad/$(DESIGN).lef \
	    --gds $(HANDOFF_VIEWS)/$(DESIGN).gds > $(ABSTRACT_CHECK)/bad/check.log 2>&1; status=$$?; \
	grep -E "^(FAIL|abstract check: (passed|failed))" $(ABSTRACT_CHECK)/bad/check.log; \
	if [ $$status -eq 1 ] && grep -q "^abstract check: failed" $(ABSTRACT_CHECK)/bad/check.log \
	    && grep -q "^FAIL pin $(ABSTRACT_BAD_PIN):" $(ABSTRACT_CHECK)/bad/check.log; then \
	    echo "check-abstract-bad: the moved pin was found, as it must be"; \
	else \
	    echo "check-abstract-bad: the moved pin was not found (exit $$status)"; exit 1; \
	fi
