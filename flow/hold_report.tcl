source $::env(FLOW_DIR)/load_corners.tcl
read_db $results/$::env(HOLD_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set out [open $::env(HOLD_TABLE) w]

# hold buffers and the pins that each tree of them ends at
proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}
proc sinks {net} {
    set found {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            incr buffers
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lassign [sinks [$output getNet]] more count
                lappend found {*}$more
                incr buffers $count
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    return [list $found $buffers]
}

set heads {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set input [$inst findITerm A]
    set driver_hold 0
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
            set driver_hold 1
        }
    }
    if {!$driver_hold} {
        lappend heads $inst
    }
}
puts "hold report: $total hold buffers, [llength $heads] trees"

# each sink's class
proc pin_class {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return output_port
    }
    set iterm [$block findITerm $name]
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram_input
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        switch -- $pin {
            SI {return scan_hop}
            SE {return scan_enable}
            D {return register}
        }
    }
    return logic
}

# a sink inside the logic takes the class of the end of its worst hold path
proc end_class {name} {
    set class [pin_class $name]
    if {$class ne "logic"} {
        return $class
    }
    set ends [find_timing_paths -through [get_pins $name] -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
        return unconstrained
    }
    set end [get_full_name [[lindex $ends 0] pin]]
    if {[string first / $end] < 0} {
        return output_port
    }
    set class [pin_class $end]
    if {$class eq "logic"} {
        return other
    }
    return $class
}

# pins driven through a tree and the tree's buffers, shared out among them
set records {}
foreach head $heads {
    set net [[$head findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        set driver [$bterm getName]
    }
    lassign [sinks [[$head findITerm Y] getNet]] found count
    incr count
    foreach pin $found {
        lappend records [list $pin [end_class $pin] [expr {double($count) / [llength $found]}] $driver]
    }
}

proc slack_of {name} {
    if {[string first / $name] < 0} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    set slack [get_property $object slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return NA
    }
    return [format %.2f $slack]
}

# slack as built, then with the hold buffers taken out again
if {[file exists $results/$::env(HOLD_STAGE).spef]} {
    read_spef $results/$::env(HOLD_STAGE).spef
    set final_source extracted
} else {
    estimate_parasitics -placement
    set final_source estimated
}
set final {}
foreach record $records {
    dict set final [lindex $record 0] [slack_of [lindex $record 0]]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
set routed {}
foreach record $records {
    dict set routed [lindex $record 0] [slack_of [lindex $record 0]]
}

estimate_parasitics -placement
set estimated {}
foreach record $records {
    dict set estimated [lindex $record 0] [slack_of [lindex $record 0]]
}

# remove_buffers with no names would strip every buffer in the design
set names {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "hold report: no hold buffers"
}
remove_buffers {*}$names
set left 0
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        incr left
    }
}
puts "hold report: [expr {[llength $names] - $left}] removed, $left left"
estimate_parasitics -placement

puts $out "pin\tclass\tbuffers\tdriver\tslack_$final_source\tslack_global_route\tslack_placement\tslack_unrepaired"
foreach record $records {
    lassign $record pin class buffers driver
    puts $out [join [list $pin $class [format %.3f $buffers] $driver [dict get $final $pin] \
        [dict get $routed $pin] [dict get $estimated $pin] [slack_of $pin]] \t]
}
close $out
