set results $::env(RESULTS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $results/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $results/$::env(FINAL_STAGE).spef
write_sdc -no_timestamp $::env(SDC_OUT)
