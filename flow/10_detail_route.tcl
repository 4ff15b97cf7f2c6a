source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}
source $platform/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1

# antennas
# The ASAP7 technology LEF has no antenna rules, so any count here means that
# the rules have changed.
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
puts "antenna violations: $antennas"

# fill
# Every gap in the rows is filled, beside the taps that stay.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/10_detail_route.odb
write_def $results/10_detail_route.def
