# The sign-off bench builds the default LAGS 16. The LAGS 12 build runs here,
# because a define given only to the bench would not reach the RTL that the
# mutant runs read.
BENCH_BUILD = build/bench/lags12
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-lags12
bench-lags12:
	@mkdir -p $(BENCH_BUILD)
	$(call SIM_BENCH,-DCORRELATOR_LAGS=12 +case=workload12 +period_ns=1,$(BENCH_FILES)) \
	    > $(BENCH_BUILD)/workload12.log 2>&1
	@grep -E '^(FIGURE|BENCH)' $(BENCH_BUILD)/workload12.log
	@test "$$(grep -v '^- ' $(BENCH_BUILD)/workload12.log | tail -n 1)" = "BENCH PASS"

# The same workload on the patched copy of the metal-only change. The copy's
# bench reads the cases of the copy.
ECO_BENCH_BUILD = build/bench/lags12_eco

.PHONY: bench-lags12-eco
bench-lags12-eco: eco-copy
	@mkdir -p $(ECO_BENCH_BUILD)
	files="$$(python3 -c 'import json; d = json.load(open("$(ECO_COPY)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"; \
	$(call SIM_BENCH,-DCORRELATOR_LAGS=12 +case=workload12 +period_ns=1,$$files) \
	    > $(ECO_BENCH_BUILD)/workload12.log 2>&1
	@grep -E '^(FIGURE|BENCH)' $(ECO_BENCH_BUILD)/workload12.log
	@test "$$(grep -v '^- ' $(ECO_BENCH_BUILD)/workload12.log | tail -n 1)" = "BENCH PASS"
