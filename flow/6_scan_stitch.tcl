source $::env(FLOW_DIR)/load.tcl
read_db $results/5_global_place.odb

# Spare cells go in first, so that their flops join the chains.
source $::env(FLOW_DIR)/spare_cells.tcl

set block [ord::get_db_block]

# the port at the root of a clock net, through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
    global roots
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    dict set roots $net $root
    return $root
}

# the driver of a net behind any buffers and inverters: a port name or an instance
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [source_of [[$inst findITerm A] getNet]]
        }
        return [list inst $inst]
    }
    return {}
}

# the flops whose D a net reaches, through any buffers and inverters
proc flops_read_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend found {*}[flops_read_by [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# scan flops by clock domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk ring_clk}} {
        error "[$inst getName] is clocked from '$domain', not from clk or ring_clk"
    }
    dict set domains $inst $domain
    lappend flops $inst
}

# synchronizers
# A first stage takes an asynchronous port or a flop of the other clock. It must
# be followed in its chain by its own second stage, so that its output feeds that
# flop alone and no chain ends on it.
set asynchronous $::env(ASYNC_INPUTS)
set second_stage {}
foreach flop $flops {
    lassign [source_of [[$flop findITerm D] getNet]] kind driver
    set crossing 0
    if {$kind eq "port" && $driver in $asynchronous} {
        set crossing 1
    } elseif {$kind eq "inst" && [dict exists $domains $driver]} {
        set crossing [expr {[dict get $domains $driver] ne [dict get $domains $flop]}]
    }
    if {!$crossing} continue
    set followers [flops_read_by [[$flop findITerm QN] getNet]]
    if {[llength $followers] != 1} {
        error "synchronizer [$flop getName] feeds [llength $followers] flops"
    }
    dict set second_stage $flop [lindex $followers 0]
}
puts "scan stitch: [dict size $second_stage] synchronizers"

# Each chain takes a strip of the die, sorted by x, and runs up its west half
# and back down its east half, so that both of its ends lie near the south edge
# where the scan ports are. The ports keep release 1.4's places, which lie
# below the strips' ends in the same west-to-east order.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_chains {units count} {
    set units [lsort -integer -index 1 $units]
    set chains {}
    set size [expr {double([llength $units]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $units [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set chain_flops {}
        foreach unit [concat $up $down] {
            lappend chain_flops {*}[lindex $unit 0]
        }
        lappend chains $chain_flops
    }
    return $chains
}

set followers [dict values $second_stage]
set units {clk {} ring_clk {}}
foreach flop $flops {
    if {$flop in $followers} continue
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
        lappend members [dict get $second_stage $flop]
    }
    lassign [centre $flop] x y
    dict lappend units [dict get $domains $flop] [list $members $x $y]
}
set chains [concat \
    [order_chains [dict get $units clk] $::env(SCAN_CHAINS_CORE)] \
    [order_chains [dict get $units ring_clk] $::env(SCAN_CHAINS_RING)]]

# stitching
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# RTL ties the scan outputs low until now. Once a port lets go of such a net,
# the tie cell and buffers that served only it are removed.
proc drop_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unread $input
    }
}

proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    drop_unread $net
}

set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    free_output "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    puts [format "scan chain %d: %5d flops, %s" $index [llength $chain] [dict get $domains [lindex $chain 0]]]
    incr index
}

write_db $results/6_scan_stitch.odb
write_def $results/6_scan_stitch.def
