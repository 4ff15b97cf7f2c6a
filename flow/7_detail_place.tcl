source $::env(FLOW_DIR)/load.tcl
read_db $results/6_scan_stitch.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# scan enable tree, kept from repair
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_wns
report_tns

write_db $results/7_detail_place.odb
write_def $results/7_detail_place.def
