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
# Each SRAM clock pin has a clock gate of its own. The gates leave the clock
# nets for the tree builder, which would give them a tree of their own, and
# are hung on the register tree below at a chosen depth.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            error "clock tree: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        set clock_pin [$gate findITerm CLK]
        lappend memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] \
            [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
puts "clock tree: [llength $memory_clocks] memory clock gates taken off"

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

# the latest arrival of the rising clock edge at a pin at FF, in ps
proc fast_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock tree: no clock arrival at $pin"
    }
    return $late
}

# Each SRAM clock gate hangs on its clock's tree at most CTS_MEMORY_DEPTH
# buffers below the port, ahead of the registers, so that the SRAM inputs
# meet their 50 ps hold with few buffers. The inputs have setup to spare, and
# the read path gains. The gate's own delay made the nearest pin too late for
# some SRAMs, so the gate is tried at each pin of those nets, with its buffer
# beside it or at the SRAM, and kept where the latest of the SRAMs hung so far
# is clocked first at FF (to within 1 ps), then its own SRAM. An SRAM clock
# pin loads its wire with 25 fF.
set_propagated_clock [all_clocks]
set gate_names [lmap entry $memory_clocks {lindex $entry 2}]
set hung {}
foreach entry $memory_clocks {
    lassign $entry memory_name terminal gate_name net_name
    set pin_name $memory_name/$terminal
    set gate [$block findInst $gate_name]
    set root [$block findNet $net_name]
    set memory_pin [[$block findInst $memory_name] findITerm $terminal]
    set candidates {}
    for {set depth 1} {$depth <= $::env(CTS_MEMORY_DEPTH)} {incr depth} {
        foreach candidate [tree_nets $root $depth] {
            lassign $candidate net inverted
            if {$inverted} continue
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] getName] in $gate_names} continue
                lappend candidates [list $net [lrange [$iterm getAvgXY] 1 2]]
            }
        }
    }
    if {![llength $candidates]} {
        error "clock tree: no net within $::env(CTS_MEMORY_DEPTH) buffers below $net_name for $pin_name"
    }

    set clock_pin [$gate findITerm CLK]
    $clock_pin connect [lindex $candidates 0 0]
    set gated [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -net [get_nets [$gated getName]] \
        -load_pins [get_pins $pin_name] -buffer_name memory_clock -net_name memory_clock
    foreach iterm [[$memory_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    $gate setPlacementStatus PLACED
    lappend hung $pin_name
    set memory_place [lrange [$memory_pin getAvgXY] 1 2]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net gate_place
        foreach buffer_place [list $gate_place $memory_place] {
            $clock_pin disconnect
            $clock_pin connect $net
            $gate setLocation {*}$gate_place
            $buffer setLocation {*}$buffer_place
            estimate_parasitics -placement
            set own [fast_arrival $pin_name]
            set latest [tcl::mathfunc::max {*}[lmap pin $hung {fast_arrival $pin}]]
            lassign $best best_latest best_own
            if {$best eq "" || $latest < $best_latest - 1.0 || ($latest < $best_latest + 1.0 && $own < $best_own)} {
                set best [list $latest $own $net $gate_place $buffer_place]
            }
        }
    }
    lassign $best latest own net gate_place buffer_place
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setLocation {*}$gate_place
    $buffer setLocation {*}$buffer_place
    estimate_parasitics -placement
    set distance [expr {abs([lindex $gate_place 0] - [lindex $memory_place 0]) \
        + abs([lindex $gate_place 1] - [lindex $memory_place 1])}]
    puts [format "clock tree: %s (%s) on %s, %.1f um away, buffer at the %s, %.1f ps at FF" $pin_name $gate_name \
        [$net getName] [ord::dbu_to_microns $distance] [expr {$buffer_place eq $memory_place ? "SRAM" : "gate"}] \
        [fast_arrival $pin_name]]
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
