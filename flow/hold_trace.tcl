source $::env(FLOW_DIR)/load_corners.tcl
set stage $::env(TRACE_STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# parasitics as the stage saw them, or as global routing gives them
switch -- $::env(TRACE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
        set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef $results/$stage.spef
    }
    default {
        error "hold trace: unknown parasitics '$::env(TRACE_PARASITICS)'"
    }
}

# early and late arrival of the rising clock edge at a pin at FF, in ps
proc fast_arrivals {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "hold trace: no clock arrival at $pin"
    }
    return [list $clock $early $late]
}

# the clock path from the port down to a register's clock pin, as a list of
# instances with the output pin that carries the clock
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "hold trace: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [list [$inst getName] [[$driver getMTerm] getName]]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "hold trace: clock path through $master at [$inst getName]"
        }
    }
    return $path
}

proc centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# wire length from the instance at index start of a path down to the register
proc branch_length {path start register} {
    set length 0
    set points [lmap step [lrange $path $start end] {centre [lindex $step 0]}]
    lappend points [centre $register]
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [ord::dbu_to_microns $length]
}

proc gate_of {path} {
    set gate free
    foreach step $path {
        set master [[[[ord::get_db_block] findInst [lindex $step 0]] getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [lindex $step 0]
        }
    }
    return $gate
}

set ends {}
set input [open $::env(TRACE_ENDS)]
while {[gets $input line] >= 0} {
    if {$line ne ""} {
        lappend ends $line
    }
}
close $input
if {![llength $ends]} {
    error "hold trace: no ends in $::env(TRACE_ENDS)"
}

set out [open $::env(TRACE_TABLE) w]
puts $out [join {end launch capture clock launch_gate capture_gate launch_leaf capture_leaf common common_depth
    launch_depth capture_depth launch_early launch_late capture_early capture_late common_early common_late
    launch_um capture_um slack} \t]
set missing 0
set ports 0
foreach end $ends {
    set paths [find_timing_paths -through [get_pins $end] -path_delay min -corner fast -group_path_count 1]
    if {![llength $paths]} {
        incr missing
        continue
    }
    set path [lindex $paths 0]
    set end [get_full_name [get_pins $end]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set launch [file dirname $start]
    set capture [file dirname [get_full_name [get_property $path endpoint]]]
    set launch_iterm [$block findITerm $start]
    set capture_iterm [[$block findInst $capture] findITerm CLK]
    if {$launch_iterm eq "NULL"} {
        incr ports
        puts $out [join [concat [list $end $start $capture NA port] [lrepeat 15 NA] [format %.2f $slack]] \t]
        continue
    }

    # an SRAM launches from its read clock
    set launch_inst [$launch_iterm getInst]
    if {[[$launch_inst getMaster] isBlock]} {
        set launch_iterm [$launch_inst findITerm rclk]
        if {$launch_iterm eq "NULL"} {
            set launch_iterm [$launch_inst findITerm clk]
        }
        set start $launch/[[$launch_iterm getMTerm] getName]
    } elseif {[[$launch_iterm getMTerm] getName] ne "CLK"} {
        set launch_iterm [$launch_inst findITerm CLK]
        if {$launch_iterm eq "NULL"} {
            error "hold trace: $start starts a hold path and has no clock pin"
        }
        set start $launch/CLK
    }
    set launch_path [clock_path $launch_iterm]
    set capture_path [clock_path $capture_iterm]
    set depth 0
    while {$depth < [llength $launch_path] && $depth < [llength $capture_path] &&
           [lindex $launch_path $depth] eq [lindex $capture_path $depth]} {
        incr depth
    }
    if {$depth == 0} {
        set common port
        set common_times {port 0 0}
    } else {
        lassign [lindex $launch_path [expr {$depth - 1}]] common pin
        set common_times [fast_arrivals $common/$pin]
    }
    lassign [fast_arrivals $start] clock launch_early launch_late
    lassign [fast_arrivals $capture/CLK] - capture_early capture_late
    puts $out [join [list $end $launch $capture $clock [gate_of $launch_path] [gate_of $capture_path] \
        [lindex $launch_path end 0] [lindex $capture_path end 0] $common $depth \
        [llength $launch_path] [llength $capture_path] $launch_early $launch_late $capture_early $capture_late \
        [lindex $common_times 1] [lindex $common_times 2] \
        [format %.1f [branch_length $launch_path $depth $launch]] \
        [format %.1f [branch_length $capture_path $depth $capture]] [format %.2f $slack]] \t]
}
close $out
puts "hold trace: [llength $ends] ends, $ports from a port, $missing without a hold path"
if {$missing} {
    error "hold trace: $missing ends have no hold path"
}
