set folder $::env(HANDOFF_CHECK)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set side $::env(CHECK_SIDE)
set design $::env(DESIGN)

# kit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_CELL_LIBERTY) {
    read_liberty $library
}

# the block, as its views or as its routed netlist and parasitics
if {$side eq "flat"} {
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(HANDOFF_NETLIST)
    read_verilog $folder/top.v
    link_design -hier handoff_top
    read_spef -path u_block $::env(HANDOFF_PARASITICS)
} else {
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_LIBERTY)
    read_verilog $folder/top.v
    link_design handoff_top

    # test outline, the block 20 um inside the die
    set master [[ord::get_db] findMaster $design]
    set margin 20
    set die_width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
    set die_height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
        -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    $instance setOrient R0
    $instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
    $instance setPlacementStatus FIRM

    # pins and obstructions as placed
    set origin [ord::microns_to_dbu $margin]
    proc placed {box} {
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.4f [ord::dbu_to_microns [expr {$value + $::origin}]]
        }
    }
    set shapes [open $folder/shapes_${mode}_$corner.tsv w]
    set outline [$instance getBBox]
    puts $shapes [join [list block $design [$master getType] {*}[lmap value [list [$outline xMin] [$outline yMin] \
        [$outline xMax] [$outline yMax]] {ord::dbu_to_microns $value}]] \t]
    foreach terminal [$master getMTerms] {
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                puts $shapes [join [list pin [$terminal getName] [$terminal getSigType] [$terminal getIoType] \
                    [[$box getTechLayer] getName] {*}[placed $box]] \t]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $shapes [join [list obstruction - - - [[$box getTechLayer] getName] {*}[placed $box]] \t]
    }
    close $shapes
}

# port timing against the budgets
read_sdc $folder/top_${mode}_$corner.sdc
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set timing [open $folder/timing_${side}_${mode}_$corner.tsv w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        continue
    }
    foreach {check delay} {setup max hold min} {
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $through $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts $timing [join [list untimed $name $direction $check] \t]
        }
        foreach end $ends {
            puts $timing [join [list path $name $direction $check [format %.2f [get_property $end slack]] \
                [expr {[$end is_path_delay] ? "bound" : "clock"}] [get_full_name [$end target_clk]]] \t]
        }
    }
}
close $timing
