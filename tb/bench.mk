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

