source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# The route must end without overflow, or the stage stops here.
global_route -verbose -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_wns -min
report_tns -min

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold is repaired on the tree stage's estimate. The global route's estimate
# put the free registers' clock 7 to 9 ps later than both that estimate and
# the extracted layout, so repair there padded ends that met.
estimate_parasitics -placement
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -global_routing
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
set timing $results/reports/global_route_timing.txt
report_wns > $timing
report_tns >> $timing
report_wns -min >> $timing
report_tns -min >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} >> $timing
    report_checks -path_delay min -corner $corner -group_path_count 3 -fields {fanout cap slew} >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew >> $timing

write_db $results/9_global_route.odb
write_def $results/9_global_route.def
