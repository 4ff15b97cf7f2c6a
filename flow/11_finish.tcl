source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/10_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}
source $platform/setRC.tcl

set block [ord::get_db_block]

# rows
# With every row filled, the cells cover exactly the rows' area.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set empty [expr {($row_area - $cell_area) / [$block getDbUnitsPerMicron] ** 2}]
puts [format "rows: %.3f um2 left empty" $empty]
if {abs($empty) > 0.001} {
    error "rows are not filled: [format %.3f $empty] um2 left empty"
}

# routed timing
# Shorts that the router left are judged by the checks after this stage, so
# extraction notes them and goes on.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
set timing $results/reports/routed_timing.txt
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
report_design_area >> $timing

write_db $results/11_finish.odb
write_def $results/11_finish.def
