# power-on check
# A netlist runs from an unknown state through both resets with clk at 100 ns
# and ring_clk at 10 ns. The testbench checks the flops that the generated
# list names, which come from the netlist and the RTL's reset branches. The
# spares list beside a changed layout's netlist gives the flops that the
# change took.
POWER_ON_NETLIST = $(RESULTS)/$(FINAL_STAGE).v
# read only where it exists, so a netlist without a change runs without it
POWER_ON_SPARES = $(basename $(POWER_ON_NETLIST)).spares.tsv
# the reset branches of the patched copy's RTL once the final stage is the change
POWER_ON_RTL = $(if $(CHANGED),$(ECO_RTL_FILES),$(RTL_FILES))
POWER_ON_DIR = $(CHECKS)/power_on
# rst_n and ring_rst_n released at these times, in ns
POWER_ON_CORE_RESET = 340
POWER_ON_RING_RESET = 340
POWER_ON_ARGS =

.PHONY: check-power-on check-power-on-bad

# a run in folder $(1) with rst_n released at $(2) ns and ring_rst_n at $(3) ns,
# leaving status 0 only for a last line POWER-ON PASS
define power_on_run
rm -rf $(1) && mkdir -p $(1); \
python3 tb/power_on_registers.py --netlist $(POWER_ON_NETLIST) --rtl $(POWER_ON_RTL) \
    $$(test -f $(POWER_ON_SPARES) && echo --spares $(POWER_ON_SPARES)) --include $(1)/power_on_registers.svh \
    > $(1)/registers.log 2>&1; status=$$?; cat $(1)/registers.log; \
if [ $$status -eq 0 ]; then \
    start=$$(date +%s); \
    $(call SIM_GATES,power_on_tb,$(CELL_MODELS) $(MACRO_MODELS) $(POWER_ON_NETLIST) -I $(1) tb/power_on_tb.sv \
        +core_reset_ns=$(2) +ring_reset_ns=$(3) $(POWER_ON_ARGS)) > $(1)/power_on.log 2>&1; status=$$?; \
    echo "power-on: $$(( $$(date +%s) - start )) s in the simulator, exit $$status" >> $(1)/registers.log; \
    if [ "$$(grep -E '^POWER-ON' $(1)/power_on.log | tail -n 1)" != "POWER-ON PASS" ]; then status=1; fi; \
fi
endef

check-power-on: $(POWER_ON_NETLIST) $(CELL_MODELS) $(if $(CHANGED),$(ECO_COPY)/design.json)
	@$(call power_on_run,$(POWER_ON_DIR)/run,$(POWER_ON_CORE_RESET),$(POWER_ON_RING_RESET)); \
	grep -E "^(power-on|POWER-ON)" $(POWER_ON_DIR)/run/power_on.log; tail -n 1 $(POWER_ON_DIR)/run/registers.log; \
	if [ $$status -ne 0 ]; then tail -n 4 $(POWER_ON_DIR)/run/power_on.log; fi; \
	exit $$status

# The locked reset check's lengths, rst_n low to 60 ns and ring_rst_n to
# 120 ns, leave no overlap of the two resets in the ring domain at this clk.
# A ring node that clears a held access only under a core reset then keeps
# the request it powered up with, and the testbench must refuse it.
POWER_ON_BAD_ITEM = request

check-power-on-bad: $(POWER_ON_NETLIST) $(CELL_MODELS) $(if $(CHANGED),$(ECO_COPY)/design.json)
	@$(call power_on_run,$(POWER_ON_DIR)/bad,60,120); \
	grep -E "^(power-on|POWER-ON)" $(POWER_ON_DIR)/bad/power_on.log | grep -Ev " pass( |$$)"; \
	tail -n 1 $(POWER_ON_DIR)/bad/registers.log; \
	if [ $$status -ne 0 ] && grep -q "^power-on: $(POWER_ON_BAD_ITEM) FAIL" $(POWER_ON_DIR)/bad/power_on.log \
	    && [ "$$(grep -E '^POWER-ON' $(POWER_ON_DIR)/bad/power_on.log | tail -n 1)" = "POWER-ON FAIL" ]; then \
	    echo "check-power-on-bad: the power-on $(POWER_ON_BAD_ITEM) was refused, as it must be"; \
	else \
	    echo "check-power-on-bad: the power-on $(POWER_ON_BAD_ITEM) was not refused (exit $$status)"; exit 1; \
	fi
