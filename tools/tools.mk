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

.PHONY: eqcheck
eqcheck: equivalence

# sign-off
SIGNOFF_RUN = signoff run

# the timer's warnings for a name or a list that matches nothing
PNR_UNMATCHED = grep -E 'STA-(034[0-9]|035[0-9]|036[0-9]|047[0-9]|9730)'
