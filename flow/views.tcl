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
read_db $results/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_sdc $views/view_constraints.sdc
read_spef $results/$::env(FINAL_STAGE).spef

set view ${design}_$corner
write_timing_model -library_name $view $views/$view.model
write_sdc -no_timestamp $views/$view.constraints.sdc

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.occupied.lef
    write_sdc -no_timestamp $views/$design.sdc

    # supply metal on M8 and M9, for the abstract
    set supply [open $views/$design.supply.txt w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} continue
                    puts $supply "[$net getName] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
    }
    close $supply
}

# The same model with ideal clocks, whose setup arcs serve the bounds that
# ignore clock latency (flow/bound_arcs.py).
unset_propagated_clock [all_clocks]
write_timing_model -library_name $view $views/$view.ideal.model
