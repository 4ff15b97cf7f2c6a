source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/7_detail_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# port buffers
# Every port meets a buffer, not logic. Repair must not take them out again.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [get_cells [[$iterm getInst] getName]]
        }
    }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"
detailed_placement

# memory clock pins
# The SRAMs leave the clock nets for the tree builder, which would give them a
# tree of their own, and are hung on the register tree below at a chosen depth.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend memory_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $memory_pins] memory clock pins taken off"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# the nets of a tree at a depth in buffers below a net, as {net inverted}
proc tree_nets {net depth {inverted 0}} {
    if {$depth == 0} {
        return [list [list $net $inverted]]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet] [expr {$depth - 1}] \
                    [expr {$inverted ^ ($kind eq "INV")}]]
            }
        }
    }
    return $found
}

# Each SRAM is clocked from its clock's tree CTS_MEMORY_DEPTH buffers below
# the port or the clock gate, ahead of the registers, so that its inputs meet
# their 50 ps hold with few buffers. Its inputs have setup to spare, and its
# read path gains. A buffer of its own, placed at the nearest pin of that net,
# drives the wire to the SRAM.
set memories {}
foreach entry $memory_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend memories [list $inst_name $net_name] $pin_name
}
set index 0
dict for {key pin_names} $memories {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] - x y
    set best ""
    set best_distance 1e30
    foreach candidate [tree_nets $root $::env(CTS_MEMORY_DEPTH)] {
        lassign $candidate net inverted
        if {$inverted} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_place [list $pin_x $pin_y]
            }
        }
    }
    if {$best eq ""} {
        error "clock tree: no net $::env(CTS_MEMORY_DEPTH) buffers below $net_name for $inst_name"
    }
    set loads {}
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $best
        lappend loads [get_pins $inst_name/$pin_name]
    }
    insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -net [get_nets [$best getName]] -load_pins $loads \
        -location [lmap coordinate $best_place {ord::dbu_to_microns $coordinate}] \
        -buffer_name memory_clock_$index -net_name memory_clock_$index
    puts [format "clock tree: %s (%s) on %s, %.1f um away" $inst_name [join $pin_names " "] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
    incr index
}

source $::env(FLOW_DIR)/scan_restitch.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
report_clock_latency
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_latency
report_clock_skew

write_db $results/8_cts.odb
write_def $results/8_cts.def
