# activity check
# tb/activity_check.sv places the sign-off bench unchanged and reads the
# design's gate enables, macro enables, strobes and registers by name. Every
# run of the bench goes through it on the RTL, side by side, at the period of
# the design file's first clock, and tb/activity_judge.py judges the runs
# together against the rules and the idle list of the specification.
ACTIVITY_DIR = $(BUILD)/activity/copy
ACTIVITY_DESIGN = $(ECO_COPY)/design.json
ACTIVITY_FILES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + design["bench"]["files"]))'
ACTIVITY_RUNS = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    period = design["clocks"][0]["period_ns"]; \
    print("\n".join(f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]))'
ACTIVITY_JUDGE = python3 tb/activity_judge.py --spec doc/specification.rst

.PHONY: check-activity check-activity-frozen check-activity-1200 check-activity-survivors check-activity-bad

check-activity: $(ACTIVITY_DESIGN)
	rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)
	python3 tb/activity_registers.py --design $(ACTIVITY_DESIGN) --include $(ACTIVITY_DIR)/activity_registers.svh \
	    --table $(ACTIVITY_DIR)/registers.tsv
	$(ACTIVITY_RUNS) $(ACTIVITY_DESIGN) > $(ACTIVITY_DIR)/runs.txt
	@files="$$($(ACTIVITY_FILES) $(ACTIVITY_DESIGN))" || exit 1; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    $(call SIM_ACTIVITY,activity_check,$$files tb/activity_check.sv $$plusargs,$(ACTIVITY_DIR)) \
	        > $(ACTIVITY_DIR)/run_$$number.log 2>&1 & \
	done < $(ACTIVITY_DIR)/runs.txt; \
	wait
	$(ACTIVITY_JUDGE) --folder $(ACTIVITY_DIR) | tee $(ACTIVITY_DIR)/activity.txt

check-activity-frozen:
	$(MAKE) --no-print-directory check-activity ACTIVITY_DESIGN=design.json ACTIVITY_DIR=$(BUILD)/activity/frozen

check-activity-1200: $(ECO_COPY)/design.json
	$(MAKE) --no-print-directory check-activity ACTIVITY_DESIGN=$(ECO_COPY)/design_1200.json \
	    ACTIVITY_DIR=$(BUILD)/activity/copy_1200

# survivors of sign-off's mutant draws, each a source edit of the patched
# copy (tests/cases/survivors/survivors.tsv gives the row it reproduces)
# Each copy's bench must pass every run, in the check and in sign-off's bench
# run. A caught survivor must fail the check with its line, and a standing one
# must pass it, with the statement of its reason asserted where the table
# names one. A survivor whose expected line starts with "bench: " is caught by
# sign-off's bench itself, which must fail with that text, and is not taken
# through the check. An equivalent survivor must pass both, like a standing
# one whose reason is not a statement about state. A survivor equivalent only
# in two states, whose lost reset leaves the check's four-state runs unknown,
# names the line of its first run after "four-state: "; sign-off's two-state
# bench must still pass on it.
SURVIVORS = tests/cases/survivors
SURVIVOR_DIR = $(BUILD)/survivors
SURVIVOR_CONFIG = signoff/correlator_survivor.toml
# a copy of the frozen design with the change's patch and then patch $(2), in $(1)
patched_copy = rm -rf $(1) && mkdir -p $(1) && tar cf - $(ECO_SOURCES) | tar xf - -C $(1) \
    && for patch in $(ECO_PATCH); do patch -s -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done \
    && patch -s -p1 --no-backup-if-mismatch -d $(1) < $(2) && python3 flow/copy_design.py $(1)

check-activity-survivors:
	@status=0; \
	while IFS=$$'\t' read -r name draw mutant place change edit ending expected; do \
	    [ "$$name" = survivor ] && continue; \
	    folder=$(SURVIVOR_DIR)/$$name; \
	    $(call patched_copy,$$folder,$(SURVIVORS)/$$name.patch) || { echo "survivors: $$name could not be made"; exit 1; }; \
	    $(SIGNOFF_RUN) $(SURVIVOR_CONFIG) -D copy=$$folder --only bench --out $$folder/bench > $$folder/bench.log 2>&1 & \
	done < $(SURVIVORS)/survivors.tsv; \
	while IFS=$$'\t' read -r name draw mutant place change edit ending expected; do \
	    [ "$$name" = survivor ] && continue; \
	    case "$$expected" in "bench: "*) continue ;; esac; \
	    folder=$(SURVIVOR_DIR)/$$name; \
	    $(MAKE) --no-print-directory check-activity ACTIVITY_DESIGN=$$folder/design.json ACTIVITY_DIR=$$folder/activity \
	        > $$folder/activity.log 2>&1; echo $$? > $$folder/activity.status; \
	done < $(SURVIVORS)/survivors.tsv; \
	wait; \
	while IFS=$$'\t' read -r name draw mutant place change edit ending expected; do \
	    [ "$$name" = survivor ] && continue; \
	    folder=$(SURVIVOR_DIR)/$$name; \
	    bench="$$(grep -E '^(PASS|FAIL) +bench' $$folder/bench.log)"; \
	    case "$$expected" in "bench: "*) \
	        line="$${expected#bench: }"; \
	        if [ "$$ending" = caught ] && [ "$${bench%% *}" = FAIL ] && grep -qF -- "$$line" $$folder/bench.log; then \
	            echo "survivors: $$name ($$draw, $$place) caught by the bench: $$(grep -m 1 -F -- "$$line" $$folder/bench.log | sed 's/^ *//' | cut -c 1-220)"; \
	        else \
	            echo "survivors: $$name ($$draw) did not end caught by the bench with '$$line': $${bench:-no verdict}"; status=1; \
	        fi; \
	        continue ;; \
	    esac; \
	    result=$$(cat $$folder/activity.status); \
	    case "$$ending:$$expected" in "equivalent:four-state: "*) \
	        line="$${expected#four-state: }"; \
	        if [ "$${bench%% *}" = PASS ] && [ $$result -ne 0 ] && grep -qF -- "$$line" $$folder/activity/run_1.log; then \
	            echo "survivors: $$name ($$draw, $$place) standing, equivalent in two states; the check's four-state bench reports: $$(grep -m 1 -F -- "$$line" $$folder/activity/run_1.log)"; \
	        else \
	            echo "survivors: $$name ($$draw) did not end equivalent with '$$line' in the four-state run (exit $$result): $${bench:-no verdict}"; status=1; \
	        fi; \
	        continue ;; \
	    esac; \
	    if [ "$${bench%% *}" != PASS ]; then \
	        echo "survivors: sign-off's bench did not pass on $$name: $${bench:-no verdict}"; status=1; \
	    elif grep -q "bench \(failed\|without\)" $$folder/activity/activity.txt; then \
	        echo "survivors: the bench failed in the check on $$name"; status=1; \
	    elif [ "$$ending" = caught ] && [ $$result -ne 0 ] && grep -qF "$$expected" $$folder/activity/activity.txt; then \
	        echo "survivors: $$name ($$draw, $$place) caught: $$(grep -m 1 -F "$$expected" $$folder/activity/activity.txt)"; \
	    elif [ "$$ending" = standing ] && [ "$$expected" = none ] && [ $$result -eq 0 ]; then \
	        echo "survivors: $$name ($$draw, $$place) standing, its reason not asserted"; \
	    elif [ "$$ending" = equivalent ] && [ "$$expected" = none ] && [ $$result -eq 0 ]; then \
	        echo "survivors: $$name ($$draw, $$place) standing, equivalent under its guard"; \
	    elif [ "$$ending" = standing ] && [ $$result -eq 0 ] && grep -q "^activity $$expected: passed" $$folder/activity/activity.txt; then \
	        echo "survivors: $$name ($$draw, $$place) standing, its reason $$expected asserted and held"; \
	    else \
	        echo "survivors: $$name ($$draw) did not end $$ending (exit $$result)"; status=1; \
	    fi; \
	done < $(SURVIVORS)/survivors.tsv; \
	exit $$status

# hand-made bad cases, one for each rule and statement, and a design that
# lacks a name the check reads; then the copy's runs with one log taken away
ACTIVITY_BAD = tests/cases/activity_bad
ACTIVITY_BAD_DIR = $(BUILD)/activity/bad

check-activity-bad:
	@status=0; \
	while IFS=$$'\t' read -r name rule expected; do \
	    [ "$$name" = case ] && continue; \
	    folder=$(ACTIVITY_BAD_DIR)/$$name; \
	    $(call patched_copy,$$folder,$(ACTIVITY_BAD)/$$name.patch) \
	        || { echo "activity-bad: $$name could not be made"; status=1; continue; }; \
	    $(MAKE) --no-print-directory check-activity ACTIVITY_DESIGN=$$folder/design.json ACTIVITY_DIR=$$folder/activity \
	        > $$folder/activity.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -qF "$$expected" $$folder/activity/activity.txt; then \
	        echo "activity-bad: $$name ($$rule) was refused: $$(grep -m 1 -F "$$expected" $$folder/activity/activity.txt)"; \
	    else \
	        echo "activity-bad: $$name ($$rule) was not refused as it must be (exit $$result)"; status=1; \
	    fi; \
	done < $(ACTIVITY_BAD)/cases.tsv; \
	folder=$(ACTIVITY_BAD_DIR)/missing_run; \
	$(MAKE) --no-print-directory check-activity ACTIVITY_DIR=$$folder > $(ACTIVITY_BAD_DIR)/missing_run.log 2>&1 \
	    || { echo "activity-bad: the copy's check failed before a log was taken away"; status=1; }; \
	rm -f $$folder/run_5.log; \
	$(ACTIVITY_JUDGE) --folder $$folder > $$folder/activity.txt; result=$$?; \
	if [ $$result -ne 0 ] && grep -q "^FAIL run 5 .*: no log" $$folder/activity.txt; then \
	    echo "activity-bad: missing_run (runs) was refused: $$(grep -m 1 '^FAIL run 5' $$folder/activity.txt)"; \
	else \
	    echo "activity-bad: missing_run (runs) was not refused as it must be (exit $$result)"; status=1; \
	fi; \
	exit $$status
