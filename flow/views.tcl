set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views $results/handoff
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output.
foreach library $::env([expr {$corner eq "fast" ? "FAST_LIBERTY_FILES" : "LIBERTY_FILES"}]) {
    read_liberty $library
}
read_db $results/12_eco.odb
set ::clock_tree_built 1
read_sdc $views/view_constraints.sdc
read_spef $results/12_eco.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
    write_sdc -no_timestamp $views/$design.sdc
}
