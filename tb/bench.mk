# The sign-off bench builds the default LAGS 16. The LAGS 12 build runs here,
# because a define given only to the bench would not reach the RTL that the
# mutant runs read. It runs the released RTL, the patched copy.
BENCH_BUILD = build/bench/lags12
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
LAGS12_DESIGN = $(ECO_COPY)/design.json
LAGS12_FILES = python3 -c 'import json; d = json.load(open("$(LAGS12_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))'
LAGS12_CASES = workload12 confirm_rows12

.PHONY: bench-lags12
bench-lags12:
	@$(MAKE) --no-print-directory eco-copy
	@mkdir -p $(BENCH_BUILD)
	@files="$$($(LAGS12_FILES))" || exit 1; \
	status=0; \
	for case in $(LAGS12_CASES); do \
	    log=$(BENCH_BUILD)/$$case.log; \
	    $(call SIM_BENCH,-DCORRELATOR_LAGS=12 +case=$$case +period_ns=1,$$files) > $$log 2>&1; \
	    grep -E '^(FIGURE|BENCH)' $$log | sed "s/^/$$case: /"; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "bench-lags12: $$case did not pass ($$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The change's bench against the frozen RTL, at each grade's clk period. Its
# ring reset checks must fail there, so the target passes only when every run
# ends with BENCH FAIL and one of its errors is a REPLICA_DATA frame under a
# ring reset.
# RING_RESET_DESIGN names the RTL under test (its "files").
RING_RESET_BUILD = build/bench/ring_reset_frozen
RING_RESET_DESIGN = design.json
RING_RESET_FILES = python3 -c 'import json, sys; rtl = json.load(open(sys.argv[1])); copy = json.load(open(sys.argv[2])); \
    print(" ".join(rtl["files"] + copy["bench"]["files"]))'
RING_RESET_ERRORS = ERROR clk [0-9.]+ ns, [0-9]-byte REPLICA_DATA frame, ring_rst_n low from byte

.PHONY: bench-ring-reset-frozen
bench-ring-reset-frozen:
	@$(MAKE) --no-print-directory eco-copy
	@mkdir -p $(RING_RESET_BUILD)
	@files="$$($(RING_RESET_FILES) $(RING_RESET_DESIGN) $(ECO_COPY)/design.json)" || exit 1; \
	status=0; \
	for design in design.json design_1200.json; do \
	    period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design); \
	    log=$(RING_RESET_BUILD)/period_$$period.log; \
	    $(call SIM_BENCH,+test=ring_reset$(comma)core_reset +period_ns=$$period,$$files) > $$log 2>&1; \
	    last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	    echo "clk $$period ns: $$last ($$log)"; \
	    grep -E '^\[[0-9.]+ ns\] ERROR' $$log || true; \
	    if ! echo "$$last" | grep -qE '^BENCH FAIL \([0-9]+ errors\)$$'; then \
	        echo "bench-ring-reset-frozen: the bench did not fail at clk $$period ns"; status=1; \
	    elif ! grep -qE '$(RING_RESET_ERRORS)' $$log; then \
	        echo "bench-ring-reset-frozen: no ring reset check failed at clk $$period ns"; status=1; \
	    fi; \
	done; \
	exit $$status

# A sixteenth skipped burst of a beam whose tracking pass waits for credit. The
# target passes only when the run fails on the tracker's coast limit assertion.
COAST_LIMIT_BUILD = build/bench/coast_limit_bad

.PHONY: bench-coast-limit-bad
bench-coast-limit-bad:
	@mkdir -p $(COAST_LIMIT_BUILD)
	@log=$(COAST_LIMIT_BUILD)/run.log; \
	if $(call SIM_BENCH,+case=coast_limit_bad +period_ns=1,$(BENCH_FILES)) > $$log 2>&1; then \
	    echo "bench-coast-limit-bad: the run passed ($$log)"; exit 1; \
	fi; \
	grep -A1 -E 'assert|ERROR' $$log | head -n 8; \
	if ! $(call SIM_ASSERTION_FAILED,u_tracker\.g_coast_check,$$log); then \
	    echo "bench-coast-limit-bad: the run failed, but not on the coast limit assertion ($$log)"; exit 1; \
	fi; \
	echo "bench-coast-limit-bad: the coast limit assertion failed the run ($$log)"

# The change's bench against release 2.3's RTL (the frozen RTL with the ring
# reset patch), which lacks the port rules. The target passes only when the
# directed run fails on the strobe runs and on the handshake through a core
# reset, and the drift case on the confirmation pass's last bin write.
PORT_RULES_BUILD = build/bench/port_rules_before
PORT_RULES_COPY = $(PORT_RULES_BUILD)/copy
PORT_RULES_BEFORE = $(13_metal_eco_PATCH)
PORT_RULES_RUNS = test=ring_reset,core_reset case=drift
PORT_RULES_ERRORS_test = 'ERROR strobe run of [0-9]+ bytes' 'ERROR core reset in the handshake, clk [0-9.]+ ns'
PORT_RULES_ERRORS_case = 'last bin write in pass cycle [0-9]+, its expected record gives'

.PHONY: bench-port-rules-before
bench-port-rules-before:
	@$(MAKE) --no-print-directory eco-copy
	@rm -rf $(PORT_RULES_COPY) && mkdir -p $(PORT_RULES_COPY)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(PORT_RULES_COPY)
	@patch -s -p1 --no-backup-if-mismatch -d $(PORT_RULES_COPY) < $(PORT_RULES_BEFORE)
	@python3 flow/copy_design.py $(PORT_RULES_COPY)
	@files="$$($(RING_RESET_FILES) $(PORT_RULES_COPY)/design.json $(ECO_COPY)/design.json)" || exit 1; \
	status=0; \
	for run in $(PORT_RULES_RUNS); do \
	    log=$(PORT_RULES_BUILD)/$${run%%=*}.log; \
	    $(call SIM_BENCH,+$$run +period_ns=1,$$files) > $$log 2>&1; \
	    last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	    echo "+$$run on release 2.3's RTL: $$last ($$log)"; \
	    if ! echo "$$last" | grep -qE '^BENCH FAIL \([0-9]+ errors\)$$'; then \
	        echo "bench-port-rules-before: +$$run did not fail"; status=1; continue; \
	    fi; \
	    case $$run in test=*) errors="$(PORT_RULES_ERRORS_test)" ;; *) errors="$(PORT_RULES_ERRORS_case)" ;; esac; \
	    eval "set -- $$errors"; \
	    for error in "$$@"; do \
	        count=$$(grep -cE "$$error" $$log); \
	        echo "  $$count errors matching '$$error'"; \
	        [ "$$count" -gt 0 ] || { echo "bench-port-rules-before: +$$run failed, but not on '$$error'"; status=1; }; \
	    done; \
	done; \
	exit $$status
