source $::env(FLOW_DIR)/load.tcl
read_db $results/4_scan_swap.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns

write_db $results/5_global_place.odb
write_def $results/5_global_place.def
