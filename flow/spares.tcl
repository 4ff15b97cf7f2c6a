source $::env(FLOW_DIR)/load.tcl
set database $::env(SPARES_DATABASE)
read_db $database
set block [ord::get_db_block]

proc microns {value} {
    format %.3f [expr {double($value) / [ord::microns_to_dbu 1]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains may run through inverters that repair shares with the logic, as the
# scan stitch takes a flop's output net whatever else it feeds.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the driver of a net, as an instance name or port:NAME
proc driver_of {net} {
    if {$net eq "NULL"} {
        return open
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return undriven
}

# the loads of a net, as INSTANCE/PIN or port:NAME, through any buffers and
# inverters outside the spares
proc loads_of {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![string match spare_* [$inst getName]]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads "port:[$bterm getName]"
        }
    }
    return $loads
}

proc listed {items} {
    expr {[llength $items] == 0 ? "-" : [join $items ,]}
}

# the port behind a net through buffers and inverters, and the clock gates
# passed on the way
proc trace_clock {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open $gates]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list undriven $gates]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list "cell:[$driver getName]" $gates]
        }
    }
    return [list loop $gates]
}

# chains, from each scan input through the scan inputs of the flops and any
# buffers and inverters between them
proc scan_next {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_of {}
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set next [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set length 0
    while {[llength $next] == 1 && $length < 100000} {
        set flop [lindex $next 0]
        if {[dict exists $chain_of [$flop getName]]} break
        dict set chain_of [$flop getName] $index
        incr length
        set next [scan_next [[$flop findITerm QN] getNet]]
    }
    set clock -
    if {$length > 0} {
        set clock [lindex [trace_clock [[$flop findITerm CLK] getNet]] 0]
    }
    set chain_clock($index) $clock
    lappend chains [list $index $length $clock]
}

# units of the logic around each place, in bins of 10 um
set bin [ord::microns_to_dbu 10]
set cells_by_bin {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_[a-z_]+)\.} $name -> unit]} continue
    lassign [centre $inst] x y
    dict incr cells_by_bin "[expr {$x / $bin}] [expr {$y / $bin}] $unit"
}

set regions {}
proc region_of {x y} {
    global bin cells_by_bin regions
    set i [expr {$x / $bin}]
    set j [expr {$y / $bin}]
    if {[dict exists $regions "$i $j"]} {
        return [dict get $regions "$i $j"]
    }
    set counts {}
    dict for {key count} $cells_by_bin {
        lassign $key bin_i bin_j unit
        if {abs($bin_i - $i) <= 1 && abs($bin_j - $j) <= 1} {
            dict incr counts $unit $count
        }
    }
    set best none
    set most 0
    foreach unit [lsort [dict keys $counts]] {
        if {[dict get $counts $unit] > $most} {
            set best $unit
            set most [dict get $counts $unit]
        }
    }
    dict set regions "$i $j" $best
    return $best
}

# table
set out [open $::env(SPARES_TABLE) w]
puts $out "# spare cells of $database"
set spares 0
set group_regions {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set status [$inst getPlacementStatus]
    if {$status eq "FIRM"} {
        set status FIXED
    }
    set inputs {}
    set loads {}
    set clock {}
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        lappend pins "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        if {[$iterm isInputSignal]} {
            lappend inputs "$pin:[driver_of [$iterm getNet]]"
        } elseif {[$iterm isOutputSignal]} {
            lappend loads {*}[loads_of [$iterm getNet]]
        }
    }
    if {[string match SDFH* $master]} {
        set clock_net [[$inst findITerm CLK] getNet]
        lassign [trace_clock $clock_net] port gates
        set leaf [driver_of $clock_net]
        if {[$block findInst $leaf] ne "NULL"} {
            set leaf [[[$block findInst $leaf] getMaster] getName]
        }
        set sinks 0
        set spare_sinks 0
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                incr spare_sinks [string match spare_* [[$iterm getInst] getName]]
            }
        }
        set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "-"}]
        set chain_port [expr {$chain ne "-" ? $chain_clock($chain) : "-"}]
        set clock [list $port $leaf "[$clock_net getName]:$sinks:$spare_sinks" [listed $gates] \
            [lindex [trace_clock [[$inst findITerm SE] getNet]] 0] $chain $chain_port]
    } else {
        set clock {- - - - - - -}
    }
    if {![dict exists $group_regions $group]} {
        dict set group_regions $group [region_of $x $y]
    }
    puts $out [join [list spare $name $group $master [microns $x] [microns $y] $status [$inst isDoNotTouch] \
        [listed $inputs] [listed $loads] {*}$clock [dict get $group_regions $group] [listed $pins]] \t]
    incr spares
}

# registers of the control units, with their clocks
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    foreach unit $::env(SPARE_CONTROL_UNITS) {
        if {[string match "$unit.*" $name]} {
            lassign [centre $inst] x y
            set port [lindex [trace_clock [[$inst findITerm CLK] getNet]] 0]
            puts $out [join [list register $name $unit $port [microns $x] [microns $y]] \t]
            incr registers
        }
    }
}
foreach chain $chains {
    puts $out [join [list chain {*}$chain] \t]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
}
puts $out [join [list end $spares $registers] \t]
close $out
puts "spares: $spares spare cells and $registers control registers written to $::env(SPARES_TABLE)"
