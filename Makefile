include tools/tools.mk
include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_DIR = flow
STAMPS = $(RESULTS)/stamps
NETLIST = $(RESULTS)/synth/$(DESIGN).v
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

OUTLINE_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT ARRAY_CHANNEL_MIN ARRAY_DENSITY \
    ARRAY_UNITS MIDDLE_UNITS EAST_UNITS MACRO_HALO_X
LAYOUT_SETTINGS = CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
    M9_STRAP_WIDTH M9_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH ASYNC_INPUTS SCAN_CHAINS_CORE SCAN_CHAINS_RING \
    SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY
export FLOW_HOME PLATFORM_DIR RESULTS DESIGN FLOW_DIR FUNC_SDC SHIFT_SDC $(LAYOUT_SETTINGS)
export LIBERTY_FILES TECH_LEF CELL_LEFS MACRO_LEFS
values = $(foreach name,$(1),$(name)="$($(name))")

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan check-floorplan-bad FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/reports/placed_timing.txt $(RESULTS)/reports/placed.png check-floorplan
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
	    $(if $(CORE_WIDTH),--width $(CORE_WIDTH) --height $(CORE_HEIGHT)) \
	    --channel-min $(ARRAY_CHANNEL_MIN) --array-density $(ARRAY_DENSITY) --halo $(MACRO_HALO_X) \
	    --array-units $(ARRAY_UNITS) --middle-units $(MIDDLE_UNITS) --east-units $(EAST_UNITS) \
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

$(eval $(call stage,1_floorplan,outline,$(FLOW_DIR)/macros.tcl,CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE))
$(eval $(call stage,2_pins,1_floorplan,,PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_HALO_Y))
$(eval $(call stage,3_pdn,2_pins,,M9_STRAP_WIDTH M9_STRAP_PITCH M8_STRAP_WIDTH M8_STRAP_PITCH MACRO_HALO_X MACRO_HALO_Y))
$(eval $(call stage,4_scan_swap,3_pdn))
$(eval $(call stage,5_global_place,4_scan_swap,$(FUNC_SDC),SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY))
$(eval $(call stage,6_scan_stitch,5_global_place,,ASYNC_INPUTS SCAN_CHAINS_CORE SCAN_CHAINS_RING PIN_LAYER_VERTICAL))
$(eval $(call stage,7_detail_place,6_scan_stitch,$(FUNC_SDC),SIGNAL_LAYERS CLOCK_LAYERS))

$(RESULTS)/1_floorplan.odb: $(NETLIST)

# reports
$(RESULTS)/reports/placed_timing.txt: $(RESULTS)/7_detail_place.odb $(FLOW_DIR)/report.tcl
	$(call PNR_STAGE,report) $(FLOW_DIR)/report.tcl

$(RESULTS)/reports/placed.png: $(RESULTS)/7_detail_place.odb $(FLOW_DIR)/picture.tcl
	$(VIEWER_RUN) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/logs/picture.log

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
FLOORPLAN_CHECK = python3 $(FLOW_DIR)/check_floorplan.py --config $(FLOW_DIR)/config.mk --lef $(CELL_LEFS) $(MACRO_LEFS)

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

equivalence: $(RESULTS)/6_scan_stitch.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$(EQUIV_DIR) $(call PNR_STAGE,equivalence_netlist) $(FLOW_DIR)/equivalence_netlist.tcl
	$(EQUIV_REF) $(addprefix --lib ,$(LIBERTY_FILES)) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	cp -r $(RESULTS)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(quoted_libraries)|" -e 's|@DESIGN@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIV_RUN) job.yaml

# sign-off's early checks on the placed design
early: $(RESULTS)/7_detail_place.odb
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(RESULTS)/7_detail_place.def

FORCE:
