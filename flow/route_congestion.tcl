source $::env(FLOW_DIR)/load.tcl
read_db $results/9_global_route.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# The stage's incremental route after repair keeps no congestion markers, so
# the repaired placement is routed again here from scratch.
global_route -allow_congestion -verbose -congestion_report_file $results/reports/congestion_after_repair.rpt
write_guides $results/reports/9_global_route.guide
