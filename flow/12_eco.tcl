source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/11_finish.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_wns
report_tns
report_wns -min
report_tns -min

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Setup repair resizes cells across the whole design once it runs, so it runs
# only where setup fails. Hold repair touches only the ends under its margin.
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move: the rest are locked while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets on a new, resized or moved cell are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new or changed, [dict size $touched] nets to route again"
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
puts "antenna violations: $antennas"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/12_eco.odb
write_def $results/12_eco.def

# timing as signed off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/12_eco.spef
set timing $results/reports/eco_timing.txt
report_wns > $timing
report_tns >> $timing
report_wns -min >> $timing
report_tns -min >> $timing
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout cap slew} >> $timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout cap slew} >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew >> $timing
report_design_area >> $timing
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/12_eco.v
