# timing on the built tree
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# scan inputs and chain outputs that a net reaches through buffers
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found port
        }
    }
    return $found
}

# whether a flop's D is driven from a net through buffers and inverters
proc reads_net {flop net {depth 0}} {
    if {$depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $flop && [[$iterm getMTerm] getName] eq "D"} {
            return 1
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            if {[reads_net $flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# the nets of a clock path, from the port down to a flop's clock pin
set clock_paths {}
proc clock_path {net} {
    global clock_paths
    if {[dict exists $clock_paths $net]} {
        return [dict get $clock_paths $net]
    }
    set path [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set path [concat [clock_path [[$inst findITerm CLK] getNet]] $path]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set path [concat [clock_path [[$inst findITerm A] getNet]] $path]
        }
    }
    dict set clock_paths $net $path
    return $path
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chains as stitched after placement
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain {}
    set sinks [scan_sinks [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$sinks ne "port"} {
        if {[llength $sinks] != 1} {
            error "scan restitch: chain $index reaches [llength $sinks] scan inputs after [llength $chain] flops"
        }
        set flop [lindex $sinks 0]
        lappend chain $flop
        set sinks [scan_sinks [[$flop findITerm QN] getNet]]
    }
    lappend chains $chain
}

# clock arrivals at the fast corner, as the capture of a hop sees them
set si_pins {}
set si_flops {}
foreach chain $chains {
    foreach flop $chain {
        set pin [get_pins [$flop getName]/SI]
        lappend si_pins $pin
        dict set si_flops [get_full_name $pin] $flop
    }
}
set arrivals {}
foreach path_end [find_timing_paths -to $si_pins -path_delay min -corner fast -group_path_count [llength $si_pins] \
    -endpoint_path_count 1] {
    set flop [dict get $si_flops [get_full_name [$path_end pin]]]
    dict set arrivals $flop [expr {[$path_end target_clk_arrival] * 1e12}]
}
if {[dict size $arrivals] != [llength $si_pins]} {
    puts "scan restitch: [expr {[llength $si_pins] - [dict size $arrivals]}] flops without an arrival, placed by location"
}

# hold slack of the hops, their length, and those that change clock net and
# those that step to a later arrival, for the log
proc hop_figures {chains} {
    global arrivals
    set counts {0 0 0 0}
    set length 0
    set crossing 0
    set later 0
    foreach chain $chains {
        set previous [lindex $chain 0]
        foreach flop [lrange $chain 1 end] {
            set slack [get_property [get_pins [$flop getName]/SI] slack_min]
            set bin [expr {$slack < 0 ? 0 : $slack < 5 ? 1 : $slack < 10 ? 2 : 3}]
            lset counts $bin [expr {[lindex $counts $bin] + 1}]
            set length [expr {$length + [distance [centre $previous] [centre $flop]]}]
            if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
                incr crossing
                if {[dict exists $arrivals $flop] && [dict exists $arrivals $previous]
                    && [dict get $arrivals $flop] > [dict get $arrivals $previous]} {
                    incr later
                }
            }
            set previous $flop
        }
    }
    return [list {*}$counts [ord::dbu_to_microns $length] $crossing $later]
}
set before [hop_figures $chains]

# Units are ordered, not flops. A flop whose successor reads its output at D
# keeps that successor, so a synchronizer's second stage still follows its
# first and no chain ends on a first stage.
proc make_units {chain} {
    set units {}
    set unit {}
    foreach flop $chain {
        if {[llength $unit] > 0 && ![reads_net $flop [[[lindex $unit end] findITerm QN] getNet]]} {
            lappend units $unit
            set unit {}
        }
        lappend unit $flop
    }
    lappend units $unit
    return $units
}

proc unit_place {unit} {
    centre [lindex $unit 0]
}

proc unit_arrival {unit} {
    global arrivals
    set flop [lindex $unit 0]
    if {[dict exists $arrivals $flop]} {
        return [dict get $arrivals $flop]
    }
    return ""
}

proc mean_place {units} {
    set x 0
    set y 0
    foreach unit $units {
        lassign [unit_place $unit] unit_x unit_y
        set x [expr {$x + $unit_x}]
        set y [expr {$y + $unit_y}]
    }
    list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

proc mean_arrival {units} {
    set sum 0
    set count 0
    foreach unit $units {
        set arrival [unit_arrival $unit]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    expr {$sum / $count}
}

# Within one clock net the hops share the whole path, so location alone
# decides: nearest next, drawn a little towards the exit.
proc order_net {units entry exit} {
    set left $units
    set order {}
    set here $entry
    while {[llength $left] > 0} {
        set best 0
        set best_cost 1e30
        set position 0
        foreach unit $left {
            set place [unit_place $unit]
            set cost [expr {[distance $here $place] - 0.3 * [distance $exit $place]}]
            if {$cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $unit
        set here [unit_place $unit]
    }
    return $order
}

# Cost of a hop from one branch of the tree to the next: its length in dbu,
# and a charge for every ps that the next branch is clocked later.
proc branch_at {branch} {
    global branch_place
    switch -- $branch {
        entry {return $::entry_place}
        exit {return $::exit_place}
    }
    return $branch_place($branch)
}

proc step_cost {from to} {
    global branch_arrival step_weight
    set cost [distance [branch_at $from] [branch_at $to]]
    if {$from ni {entry exit} && $to ni {entry exit} && $branch_arrival($from) ne "" && $branch_arrival($to) ne ""} {
        set later [expr {$branch_arrival($to) - $branch_arrival($from)}]
        if {$later > 0} {
            set cost [expr {$cost + $step_weight * $later}]
        }
    }
    return $cost
}

proc inner_cost {piece} {
    set cost 0
    foreach from [lrange $piece 0 end-1] to [lrange $piece 1 end] {
        set cost [expr {$cost + [step_cost $from $to]}]
    }
    return $cost
}

# branches in order: nearest next, then moves of one to three branches,
# either way round, while the cost falls
proc order_branches {branches} {
    set left $branches
    set order {}
    set here entry
    while {[llength $left] > 0} {
        set best 0
        set best_cost 1e30
        set position 0
        foreach branch $left {
            set cost [step_cost $here $branch]
            if {$cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        set here [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $here
    }

    set improved 1
    while {$improved} {
        set improved 0
        foreach size {1 2 3} {
            for {set start 0} {$start + $size <= [llength $order]} {incr start} {
                set end [expr {$start + $size - 1}]
                set segment [lrange $order $start $end]
                set before [expr {$start > 0 ? [lindex $order [expr {$start - 1}]] : "entry"}]
                set after [expr {$end + 1 < [llength $order] ? [lindex $order [expr {$end + 1}]] : "exit"}]
                set taken [expr {[step_cost $before $after] - [step_cost $before [lindex $segment 0]] \
                    - [step_cost [lindex $segment end] $after]}]
                set inner [inner_cost $segment]
                set rest [concat entry [lreplace $order $start $end] exit]
                for {set at 1} {$at < [llength $rest]} {incr at} {
                    set from [lindex $rest [expr {$at - 1}]]
                    set to [lindex $rest $at]
                    foreach piece [list $segment [lreverse $segment]] {
                        if {$at == $start + 1 && $piece eq $segment} continue
                        set change [expr {$taken + [step_cost $from [lindex $piece 0]] \
                            + [step_cost [lindex $piece end] $to] - [step_cost $from $to] \
                            + [inner_cost $piece] - $inner}]
                        if {$change < -1} {
                            set order [lrange [linsert $rest $at {*}$piece] 1 end-1]
                            set improved 1
                            break
                        }
                    }
                    if {$improved} break
                }
                if {$improved} break
            }
            if {$improved} break
        }
    }
    return $order
}

# The tree is walked depth first, so that consecutive flops share as much of
# their clock path as the chain allows and most hops stay on one clock net.
proc order_units {units depth entry exit} {
    global branch_place branch_arrival
    set branches {}
    set here {}
    foreach unit $units {
        set path [clock_path [[[lindex $unit 0] findITerm CLK] getNet]]
        if {[llength $path] > $depth} {
            dict lappend branches [lindex $path $depth] $unit
        } else {
            lappend here $unit
        }
    }
    if {[dict size $branches] == 0} {
        return [order_net $here $entry $exit]
    }
    if {[llength $here] > 0} {
        dict set branches {} $here
    }
    if {[dict size $branches] == 1} {
        set name [lindex [dict keys $branches] 0]
        if {$name eq ""} {
            return [order_net $here $entry $exit]
        }
        return [order_units [dict get $branches $name] [expr {$depth + 1}] $entry $exit]
    }

    array unset branch_place
    array unset branch_arrival
    dict for {name members} $branches {
        set branch_place($name) [mean_place $members]
        set branch_arrival($name) [mean_arrival $members]
    }
    set ::entry_place $entry
    set ::exit_place $exit
    set sequence [order_branches [dict keys $branches]]
    set places [lmap name $sequence {set branch_place($name)}]

    set order {}
    set position 0
    foreach name $sequence {
        set next [expr {$position + 1 < [llength $sequence] ? [lindex $places [expr {$position + 1}]] : $exit}]
        set members [dict get $branches $name]
        if {$name eq ""} {
            set part [order_net $members $entry $next]
        } else {
            set part [order_units $members [expr {$depth + 1}] $entry $next]
        }
        lappend order {*}$part
        set entry [unit_place [lindex $part end]]
        incr position
    }
    return $order
}

# Each chain keeps its first and last unit, next to its scan ports, and the
# units between are reordered along the tree.
set step_weight [expr {$::env(SCAN_STEP_WEIGHT) * [ord::microns_to_dbu 1]}]
set restitched {}
set index 0
set kept 0
foreach chain $chains {
    set units [make_units $chain]
    incr kept [expr {[llength $chain] - [llength $units]}]
    if {[llength $units] < 3} {
        lappend restitched $chain
        incr index
        continue
    }
    set first [lindex $units 0]
    set last [lindex $units end]
    set middle [order_units [lrange $units 1 end-1] 0 [unit_place $first] [unit_place $last]]
    set order [concat {*}[concat [list $first] $middle [list $last]]]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
        error "scan restitch: chain $index lost or gained flops"
    }
    lappend restitched $order
    incr index
}

# stitching
# A buffer that fed only scan inputs is left without loads and is removed.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_unloaded $input
}

set moved 0
set left_nets {}
foreach chain $restitched {
    set previous [[[lindex $chain 0] findITerm QN] getNet]
    foreach flop [lrange $chain 1 end] {
        set pin [$flop findITerm SI]
        set net [$pin getNet]
        if {$net ne $previous} {
            $pin disconnect
            $pin connect $previous
            lappend left_nets $net
            incr moved
        }
        set previous [[$flop findITerm QN] getNet]
    }
}
foreach net [lsort -unique $left_nets] {
    drop_unloaded $net
}

estimate_parasitics -placement
set after [hop_figures $restitched]
set index 0
foreach chain $chains order $restitched {
    set nets [lsort -unique [lmap flop $order {[[$flop findITerm CLK] getNet] getName}]]
    puts [format "scan restitch: chain %d, %d flops on %d clock nets" $index [llength $order] [llength $nets]]
    incr index
}
puts "scan restitch: $moved scan inputs moved, $kept flops kept behind the flop that they read"
foreach label {before after} figures [list $before $after] {
    lassign $figures below_0 below_5 below_10 rest length crossing later
    puts [format "scan restitch: %-6s hops by hold slack, <0 ps %d, 0-5 %d, 5-10 %d, >=10 %d" \
        $label $below_0 $below_5 $below_10 $rest]
    puts [format "scan restitch: %-6s %.0f um between flops, %d hops to another clock net, %d of them clocked later" \
        $label $length $crossing $later]
}
