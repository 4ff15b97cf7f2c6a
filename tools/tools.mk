FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# synthesis
SYNTH_EFFORT ?= high
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route
PNR_STAGE = laypnr -no_splash -threads $(THREADS) -exit -log $(RESULTS)/logs/$(1).log

# pictures
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# equivalence
EQUIV_REF = gatesyn ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out -I rtl
EQUIV_RUN = eqcheck --config
EQUIV_JOB = tools/eqcheck.yaml
# the proof's ending from the exit status in $(1): equal, different,
# undecided, or failed for a job that could not run
EQUIV_ENDING = case $(1) in 0) echo equal ;; 1) echo different ;; 2) echo undecided ;; *) echo failed ;; esac

.PHONY: eqcheck
eqcheck: equivalence

# sign-off
SIGNOFF_RUN = signoff run

# the timer's warnings for a name or a list that matches nothing
PNR_UNMATCHED = grep -E 'STA-(034[0-9]|035[0-9]|036[0-9]|047[0-9]|9730)'

# a layout script with its log at $(1), for work outside the flow's stages
PNR_SCRIPT = laypnr -no_splash -threads $(THREADS) -exit -log $(1)

# simulation, four-state from an unknown start
# $(1) is the top module and $(2) the sources. A netlist runs without the
# cells' specify blocks, so it simulates with zero delay.
SIM_RTL = poppy sim --threads 2 --seed 1 --timescale 1ns/1ps --top $(1) $(2)
SIM_GATES = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -nospecify --top $(1) $(2)
# the activity check's wrapper: $(1) the top, $(2) the sources and plusargs,
# $(3) the folder of its generated include
SIM_ACTIVITY = poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -I$(3) --top $(1) $(2)
# the bench at another build of the RTL: $(1) are defines and plusargs, $(2) the
# sources
SIM_BENCH = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --top correlator_tb $(1) $(2)

# layout streams
STREAM_RUN = klayout -b -r

# the tools' versions, one a line, for the digests of a release
TOOL_VERSIONS = for tool in gatesyn laypnr eqcheck poppy; do $$tool --version 2>&1 | head -n 1; done

# the total overflow of the router's last final congestion table in a log,
# empty when the log has none
PNR_ROUTE_OVERFLOW = awk '/GRT-0096/ {table = 1; total = ""} table && $$1 == "Total" {total = $$NF; table = 0} END {print total}'

# succeeds when the simulator's log $(2) reports a failed assertion in a scope
# that matches $(1)
SIM_ASSERTION_FAILED = grep -A1 'concurrent assertion failed' $(2) | grep -qE 'Scope: .*$(1)'

# a metal change's patch logic mapped to spare kinds: $(1) the netlist, $(2)
# the logic's source, $(3) its module
ECO_LOGIC_RUN = gatesyn tools/eco_logic.tcl $(1) $(2) $(3)
