source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/7_detail_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# port buffers
# Every port meets a buffer, not logic. Repair must not take them out again,
# and they are fixed beside their pins once legalized: hold buffers that the
# tree stage put in by the inputs once pushed an output's buffer 20 um from
# its pin, and the hand-off views then modelled that wire.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [$iterm getInst]
        }
    }
}
set_dont_touch [lmap inst $port_buffers {get_cells [$inst getName]}]
puts "port buffers: [llength $port_buffers]"
detailed_placement
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}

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

# the latest arrival of the rising clock edge at a pin at FF, in ps
proc fast_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock tree: no clock arrival at $pin"
    }
    return $late
}

# Memory clock spines
# Each SRAM has a clock spine of its own from the clock port's net: a chain of
# CTS_MEMORY_BUFFER repeaters from the port towards the SRAM, and at its end
# the SRAM's clock gates (one for each clock pin), resized to CTS_MEMORY_GATE
# and placed beside the SRAM, each driving its pin alone. The spines share no
# net with the register tree below the port, so that the registers' gates and
# deeper tree leave the SRAMs' arrival alone, and no gate sits on a long wire
# or on a trunk that the registers need. An SRAM clock pin loads its wire with
# 25 fF.
set_propagated_clock [all_clocks]
foreach entry $memory_clocks {
    replace_cell [get_cells [lindex $entry 2]] $::env(CTS_MEMORY_GATE)
}

set core_area [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# a point in the core and outside every macro by a margin, moved out of a
# macro to its nearest side
proc free_point {x y} {
    set margin [ord::microns_to_dbu 1.0]
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $::macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
                set ways [list [list [expr {$x0 - $margin - $x}] 0] [list [expr {$x1 + $margin - $x}] 0] \
                    [list 0 [expr {$y0 - $margin - $y}]] [list 0 [expr {$y1 + $margin - $y}]]]
                set best [lindex [lsort -real -index 2 [lmap way $ways {
                    lassign $way dx dy
                    list $dx $dy [expr {abs($dx) + abs($dy)}]
                }]] 0]
                set x [expr {$x + [lindex $best 0]}]
                set y [expr {$y + [lindex $best 1]}]
                set moved 1
            }
        }
        set x [expr {max([$::core_area xMin], min([$::core_area xMax] - $margin, $x))}]
        set y [expr {max([$::core_area yMin], min([$::core_area yMax] - $margin, $y))}]
        if {!$moved} break
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# clock roots
# The tree builder can put a root buffer at the middle of its sinks, and the
# clock port then drives the wire up to it: 86 um in a compact layout, which
# the timing views lump into the clock pin's capacitance, 9 ps off the block's
# own timing at every port. A root farther than CTS_ROOT_REACH um from its
# port moves beside it.
foreach clock_port {clk ring_clk} {
    set bterm [$block findBTerm $clock_port]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        if {[[$root getMaster] getName] ne $::env(CTS_ROOT_BUFFER)} continue
        lassign [$root getLocation] root_x root_y
        set distance [ord::dbu_to_microns [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]
        if {$distance > $::env(CTS_ROOT_REACH)} {
            $root setLocation {*}[free_point $port_x $port_y]
            puts [format "clock tree: root %s moved %.1f um to its port %s" [$root getName] $distance $clock_port]
        }
    }
}

# group the gates by SRAM
set spines {}
foreach entry $memory_clocks {
    lassign $entry memory_name terminal gate_name net_name
    dict lappend spines $memory_name [list $terminal $gate_name $net_name]
}

# build a spine of n repeaters for one SRAM, taking down the one before
proc build_spine {memory_name pins count} {
    set block [ord::get_db_block]
    set index [lsearch -exact $::spine_names $memory_name]
    foreach name [dict get $::spine_parts $memory_name] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
        }
    }
    set parts {}
    set root [$block findNet [lindex $pins 0 2]]
    lassign [dict get $::spine_ends $memory_name] start_x start_y end_x end_y
    set net $root
    set master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$start_x + ($end_x - $start_x) * $i / double($count)}]
        set y [expr {$start_y + ($end_y - $start_y) * $i / double($count)}]
        set name "memory_clock_${index}_$i"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}[free_point $x $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "memory_clock_net_${index}_$i"]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend parts $name
    }
    foreach pin $pins {
        lassign $pin terminal gate_name
        set clock_pin [[$block findInst $gate_name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    dict set ::spine_parts $memory_name $parts
}

set port_place {}
set spine_names [dict keys $spines]
set spine_parts {}
set spine_ends {}
foreach memory_name $spine_names {
    set pins [dict get $spines $memory_name]
    set root [$block findNet [lindex $pins 0 2]]
    if {[llength [$root getBTerms]] != 1} {
        error "clock tree: the clock net [$root getName] of $memory_name is not a port's net"
    }
    set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
    set start [free_point [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    # the gates sit just outside the SRAM, by the middle of its clock pins
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [lrange [[[$block findInst $memory_name] findITerm [lindex $pin 0]] getAvgXY] 1 2] x y
        lappend xs $x
        lappend ys $y
    }
    set end [free_point [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    foreach pin $pins {
        set gate [$block findInst [lindex $pin 1]]
        $gate setLocation {*}$end
        $gate setPlacementStatus PLACED
    }
    dict set spine_ends $memory_name [concat $start $end]
    dict set spine_parts $memory_name {}
}

# the worst hold slack into an SRAM's data pins and out of its read data, at
# either corner. The SRAMs have one view for both, so their read data is
# tightest at SS, where the registers' tree is slowest.
proc memory_hold {memory_name} {
    set inputs {}
    set outputs {}
    foreach iterm [[[ord::get_db_block] findInst $memory_name] getITerms] {
        set net [$iterm getNet]
        set terminal [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {clk$} $terminal]} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $memory_name/$terminal
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $memory_name/$terminal
        }
    }
    set worst_in 1e6
    foreach path [find_timing_paths -to [get_pins $inputs] -path_delay min -group_path_count 1] {
        set worst_in [expr {min($worst_in, [get_property $path slack])}]
    }
    set worst_out 1e6
    foreach path [find_timing_paths -from [get_pins $outputs] -path_delay min -group_path_count 1] {
        set worst_out [expr {min($worst_out, [get_property $path slack])}]
    }
    return [list $worst_in $worst_out]
}

# SRAM clock arrivals at FF in the part's reference, which no SRAM may pass:
# absolute arrivals, or leads on the registers' mean arrival. With no
# reference the spines are chosen by hold alone.
set reference {}
set reference_mean 0.0
if {$::env(MEMORY_REFERENCE) ne ""} {
    set table [open $::env(MEMORY_REFERENCE)]
    while {[gets $table line] >= 0} {
        if {[regexp {^([^#\s]\S*clk)\t\S+\t(\S+)$} $line -> pin ff]} {
            dict set reference $pin $ff
        } elseif {[regexp {^register_mean\t\S+\t(\S+)$} $line -> ff]} {
            set reference_mean $ff
        }
    }
    close $table
}

# the registers' mean clock arrival at FF
proc register_mean {} {
    set sum 0.0
    set registers 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set library_cell [get_lib_cells -of_objects $cell]
        if {![get_property $library_cell is_sequential] || [string match ICG* [get_property $library_cell name]]} continue
        with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
        if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} continue
        set sum [expr {$sum + $late}]
        incr registers
    }
    if {$registers == 0} {
        error "clock tree: no registers on clk"
    }
    return [expr {$sum / $registers}]
}

# Each spine takes the number of repeaters that leaves the most hold slack
# on the worse side of its SRAM, data in or read data out, with every clock
# pin of the SRAM at least CTS_MEMORY_GUARD ps ahead of its release 1.0
# arrival. The earliest spine clocked the read data too early for the
# registers that take it. Every spine is first built with one repeater, so
# that the clock port's net carries its full load while each one is chosen.
foreach memory_name $spine_names {
    build_spine $memory_name [dict get $spines $memory_name] 1
}
set shift 0.0
if {$::env(MEMORY_REFERENCE_MODE) eq "relative" && $reference ne ""} {
    estimate_parasitics -placement
    set mean [register_mean]
    set shift [expr {$mean - $reference_mean}]
    puts [format "clock tree: register mean %.1f ps at FF, %.1f ps in the reference" $mean $reference_mean]
}
foreach memory_name $spine_names {
    set pins [dict get $spines $memory_name]
    lassign [dict get $spine_ends $memory_name] x0 y0 x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set best ""
    for {set count 1} {$count <= max(2, int(ceil($length / 30.0))) + 2} {incr count} {
        build_spine $memory_name $pins $count
        estimate_parasitics -placement
        set late -1e6
        foreach pin $pins {
            set name $memory_name/[lindex $pin 0]
            if {$reference eq ""} continue
            if {![dict exists $reference $name]} {
                error "clock tree: $name has no arrival in $::env(MEMORY_REFERENCE)"
            }
            set late [expr {max($late, [fast_arrival $name] - [dict get $reference $name] - $shift \
                + $::env(CTS_MEMORY_GUARD))}]
        }
        lassign [memory_hold $memory_name] worst_in worst_out
        set score [expr {$late > 0 ? -1e6 - $late : min($worst_in, $worst_out)}]
        puts [format "clock tree: %s on %d repeaters: %.1f ps to spare on the reference, hold in %.1f out %.1f ps" \
            $memory_name $count [expr {-$late}] $worst_in $worst_out]
        if {$best eq "" || $score > [lindex $best 1]} {
            set best [list $count $score]
        }
    }
    build_spine $memory_name $pins [lindex $best 0]
    set spine_length($memory_name) $length
}
global_connect
estimate_parasitics -placement
foreach memory_name $spine_names {
    foreach pin [dict get $spines $memory_name] {
        lassign $pin terminal gate_name
        puts [format "clock tree: %s/%s (%s) on a spine of %d repeaters over %.1f um, %.1f ps at FF" \
            $memory_name $terminal $gate_name [llength [dict get $spine_parts $memory_name]] \
            $spine_length($memory_name) [fast_arrival $memory_name/$terminal]]
    }
}

source $::env(FLOW_DIR)/scan_restitch.tcl

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}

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
