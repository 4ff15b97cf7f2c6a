set block [ord::get_db_block]
set port_name $::env(SCAN_ENABLE_PORT)
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable tree: no port $port_name, or it has no net"
}
set port_net [$port getNet]

# the scan enable pins behind a net, through buffers and inverters. Each sink
# is {iterm inverted}, and the repeaters found on the way go to ::repeaters.
proc scan_enable_sinks {net inverted} {
    set sinks {}
    if {[llength [$net getBTerms]] > ($net eq $::port_net)} {
        error "scan enable tree: [$net getName] also drives a port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set terminal [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend ::repeaters $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[scan_enable_sinks $output [expr {$inverted ^ [string match INV* $master]}]]
            }
        } elseif {$terminal eq "SE"} {
            lappend sinks [list $iterm $inverted]
        } else {
            error "scan enable tree: [$net getName] reaches [$inst getName]/$terminal, which is no scan enable"
        }
    }
    return $sinks
}

set repeaters {}
set sinks [scan_enable_sinks $port_net 0]
set sink_count [llength $sinks]
if {$sink_count == 0} {
    error "scan enable tree: $port_name reaches no scan enable pin"
}
set inverted [lsearch -all -index 1 $sinks 1]
if {[llength $inverted]} {
    set first [lindex $sinks [lindex $inverted 0] 0]
    error "scan enable tree: [llength $inverted] scan enable pins (first [[$first getInst] getName]/SE)\
        lie behind an odd number of inverters and would change polarity"
}
foreach inst $repeaters {
    if {[$inst isDoNotTouch]} {
        error "scan enable tree: [$inst getName] on the old tree is dont_touch"
    }
}
puts "scan enable tree: $sink_count pins behind [llength $repeaters] buffers and inverters"

# take the old tree out
# The pins go onto the port's net first, so that no pin is left floating
# while the repeaters and their nets are destroyed.
foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne $port_net} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
set old_nets [lmap inst $repeaters {[$inst findITerm Y] getNet}]
foreach inst $repeaters {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    if {$net ne "NULL" && $net ne $port_net} {
        odb::dbNet_destroy $net
    }
}
set repeaters {}
set direct [llength [scan_enable_sinks $port_net 0]]
if {$direct != $sink_count} {
    error "scan enable tree: $direct pins on $port_name after the old tree was taken out, $sink_count before"
}

# macros and their halos
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

# a point in the core, moved out of any macro and halo to the nearest side
proc free_point {x y} {
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $::blockages {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set ways [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
                    [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
                set best [lindex [lsort -real -index 2 [lmap way $ways {
                    list {*}$way [expr {abs([lindex $way 0]) + abs([lindex $way 1])}]
                }]] 0]
                set x [expr {$x + [lindex $best 0]}]
                set y [expr {$y + [lindex $best 1]}]
                set moved 1
            }
        }
        set x [expr {max([$::core xMin], min([$::core xMax] - [ord::microns_to_dbu 2.0], $x))}]
        set y [expr {max([$::core yMin], min([$::core yMax] - [ord::microns_to_dbu 0.27], $y))}]
        if {!$moved} break
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count)}]
}

# a clock gate, or a register of one of SCAN_ENABLE_FAST_CLOCKS
proc fast_pin {iterm} {
    set inst [$iterm getInst]
    if {[string match $::env(SCAN_ENABLE_FAST_CELLS) [[$inst getMaster] getName]]} {
        return 1
    }
    if {[$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    expr {[llength $clocks] == 1 && [lindex $clocks 0] in $::fast_clocks}
}

# a clock gate that clocks an SRAM
proc memory_pin {iterm} {
    set inst [$iterm getInst]
    if {![string match $::env(SCAN_ENABLE_FAST_CELLS) [[$inst getMaster] getName]]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach load [$gated getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# sink locations
# The SRAMs' clock gates are clocked straight from the clock port, about
# 200 ps ahead of the registers, so their pins hang on drivers of their own
# off the port buffer. Two kinds of pin get a shallow branch of their own: the
# other clock gates, which take
# their clock well ahead of the registers once the tree is built, and the
# registers of SCAN_ENABLE_FAST_CLOCKS, whose bound from scan_en ignores the
# capture clock's latency. The other pins are grouped by region.
set fast_clocks $::env(SCAN_ENABLE_FAST_CLOCKS)
set columns $::env(SCAN_ENABLE_COLUMNS)
set rows $::env(SCAN_ENABLE_ROWS)
set region_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set region_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set regions {}
set fast_points {}
set memory_points {}
foreach sink $sinks {
    set iterm [lindex $sink 0]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[memory_pin $iterm]} {
        lappend memory_points [list $iterm $x $y]
        continue
    }
    if {[fast_pin $iterm]} {
        lappend fast_points [list $iterm $x $y]
        continue
    }
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $region_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $region_height))}]
    dict lappend regions [list $column $row] [list $iterm $x $y]
}

# clusters
# A group is cut across its longer side until it has at most the fanout and
# its box at most the span. The cut follows the number of clusters that the
# group needs, so that clusters come out nearly full.
proc clusters {points fanout span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= $fanout && $width + $height <= $span} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set cut [expr {max(1, round($count * ($parts / 2) / double($parts)))}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    concat [clusters [lrange $sorted 0 $cut-1] $fanout $span] [clusters [lrange $sorted $cut end] $fanout $span]
}

# plan
# Each level is a dict of name to {centroid children}, with children the
# pins or the names on the level below. The port buffer drives the two roots,
# the registers' root drives one branch for each column, a branch the
# column's region drivers, and these the leaves.
set leaf_fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set leaf_span [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
set plan_leaves {}
set plan_regions {}
set plan_branches {}
foreach column [lsort -integer [lsort -unique [lmap key [dict keys $regions] {lindex $key 0}]]] {
    set region_points {}
    foreach row [lsort -integer [lmap key [dict keys $regions] {if {[lindex $key 0] != $column} continue; lindex $key 1}]] {
        set leaf_points {}
        set index 0
        foreach cluster [clusters [dict get $regions [list $column $row]] $leaf_fanout $leaf_span] {
            set name scan_enable_leaf_${column}_${row}_$index
            lappend leaf_points [list $name {*}[centroid $cluster]]
            dict set plan_leaves $name [list [centroid $cluster] [lmap point $cluster {lindex $point 0}]]
            incr index
        }
        set name scan_enable_region_${column}_$row
        lappend region_points [list $name {*}[centroid $leaf_points]]
        dict set plan_regions $name [list [centroid $leaf_points] [lmap point $leaf_points {lindex $point 0}]]
    }
    set name scan_enable_branch_$column
    dict set plan_branches $name [list [centroid $region_points] [lmap point $region_points {lindex $point 0}]]
}
set branch_points [lmap {name entry} $plan_branches {list $name {*}[lindex $entry 0]}]
set plan_root [dict create scan_enable_root [list [centroid $branch_points] [dict keys $plan_branches]]]

set plan_fast {}
set plan_fast_root {}
set roots scan_enable_root
if {[llength $fast_points]} {
    set index 0
    foreach cluster [clusters $fast_points $::env(SCAN_ENABLE_FAST_FANOUT) \
        [ord::microns_to_dbu $::env(SCAN_ENABLE_FAST_SPAN)]] {
        dict set plan_fast scan_enable_fast_$index [list [centroid $cluster] [lmap point $cluster {lindex $point 0}]]
        incr index
    }
    set fast_points [lmap {name entry} $plan_fast {list $name {*}[lindex $entry 0]}]
    dict set plan_fast_root scan_enable_fast_root [list [centroid $fast_points] [dict keys $plan_fast]]
    lappend roots scan_enable_fast_root
}

set plan_memory {}
set index 0
foreach cluster [expr {[llength $memory_points] ? [clusters $memory_points $::env(SCAN_ENABLE_MEMORY_FANOUT) \
    [ord::microns_to_dbu $::env(SCAN_ENABLE_MEMORY_SPAN)]] : {}}] {
    dict set plan_memory scan_enable_memory_$index [list [centroid $cluster] [lmap point $cluster {lindex $point 0}]]
    lappend roots scan_enable_memory_$index
    incr index
}

set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_point [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]]
set plan_port [dict create scan_enable_port_buffer [list $pin_point $roots]]

# build
# A driver goes to the centroid of what it drives, pulled towards its own
# driver by SCAN_ENABLE_PULL. The roots are pulled towards the port buffer by
# SCAN_ENABLE_ROOT_PULL, so that the port buffer drives the wire up to them
# as one more repeater, and the shallow branch's drivers towards their root by
# SCAN_ENABLE_FAST_PULL.
set pulls [dict create port 0 root $::env(SCAN_ENABLE_ROOT_PULL) fast_root $::env(SCAN_ENABLE_ROOT_PULL) \
    memory $::env(SCAN_ENABLE_ROOT_PULL) \
    branch $::env(SCAN_ENABLE_PULL) region $::env(SCAN_ENABLE_PULL) leaf $::env(SCAN_ENABLE_PULL) \
    fast $::env(SCAN_ENABLE_FAST_PULL)]
set location [dict create scan_enable_port_buffer $pin_point]
set driver_net [dict create scan_enable_port_buffer $port_net]
set tree_nets {}
set levels [list port $plan_port root $plan_root fast_root $plan_fast_root memory $plan_memory \
    branch $plan_branches fast $plan_fast region $plan_regions leaf $plan_leaves]
set largest [lindex $::env(SCAN_ENABLE_BUFFERS) end]
foreach {level plan} $levels {
    set master [[ord::get_db] findMaster [expr {$level eq "port" ? $::env(PORT_BUFFER) : $largest}]]
    if {$master eq "NULL"} {
        error "scan enable tree: no cell [expr {$level eq "port" ? $::env(PORT_BUFFER) : $largest}]"
    }
    set pull [dict get $pulls $level]
    dict for {name entry} $plan {
        lassign $entry point children
        lassign [dict get $location $name] parent_x parent_y
        lassign $point x y
        set point [free_point [expr {$x + $pull * ($parent_x - $x)}] [expr {$y + $pull * ($parent_y - $y)}]]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [dict get $driver_net $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
        lappend tree_nets $net
        foreach child $children {
            if {[string match scan_enable_* $child]} {
                dict set location $child $point
                dict set driver_net $child $net
            } else {
                $child disconnect
                $child connect $net
            }
        }
    }
}
global_connect

# timing
set register_pins {}
set fast_pins {}
set memory_pins {}
foreach sink $sinks {
    set iterm [lindex $sink 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[memory_pin $iterm]} {
        lappend memory_pins $name
    } elseif {[fast_pin $iterm]} {
        lappend fast_pins $name
    } else {
        lappend register_pins $name
    }
}
set register_pins [get_pins $register_pins]
set fast_pins [get_pins $fast_pins]
set memory_pins [get_pins $memory_pins]

# the latest or earliest arrival at some pins, less the port's
proc latest {pins} {
    expr {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max}]] \
        - [get_property [get_ports $::port_name] arrival_max]}
}
proc earliest {pins} {
    expr {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min}]] \
        - [get_property [get_ports $::port_name] arrival_min]}
}

# sizes
# Each level, from the leaves up, takes the smallest buffer whose latest
# arrival at the pins below it is within SCAN_ENABLE_SIZE_TOLERANCE ps of the
# best size's. A level's input load changes what suits the level above, so
# the sweep runs SCAN_ENABLE_SIZE_PASSES times, from the largest size. The
# port buffer is sized for the SRAMs' clock gates, which have the least time.
set tolerance $::env(SCAN_ENABLE_SIZE_TOLERANCE)
set chosen [dict create port $::env(PORT_BUFFER)]
set level_pins [dict create leaf $register_pins region $register_pins branch $register_pins root $register_pins \
    fast $fast_pins fast_root $fast_pins memory $memory_pins \
    port [expr {[llength $memory_pins] ? $memory_pins : $fast_pins}]]
for {set pass 1} {$pass <= $::env(SCAN_ENABLE_SIZE_PASSES)} {incr pass} {
    foreach level {leaf region branch root fast fast_root memory port} {
        set pins [dict get $level_pins $level]
        if {![dict size [dict get $levels $level]] || ![llength $pins]} continue
        set cells [get_cells [dict keys [dict get $levels $level]]]
        set trials {}
        foreach cell $::env(SCAN_ENABLE_BUFFERS) {
            replace_cell $cells $cell
            estimate_parasitics -placement
            lappend trials [list $cell [latest $pins]]
        }
        set best [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
        foreach trial $trials {
            if {[lindex $trial 1] <= $best + $tolerance} {
                dict set chosen $level [lindex $trial 0]
                break
            }
        }
        replace_cell $cells [dict get $chosen $level]
        puts [format "scan enable tree: pass %d, %s level of %s, latest %.1f ps" $pass $level \
            [dict get $chosen $level] $best]
    }
}

# check
set tree_names [concat {*}[lmap {level plan} $levels {dict keys $plan}]]
set built [scan_enable_sinks $port_net 0]
if {[llength $built] != $sink_count || [llength $repeaters] != [llength $tree_names]} {
    error "scan enable tree: [llength $built] pins behind [llength $repeaters] buffers after the build,\
        $sink_count before"
}
if {[llength [lsearch -all -index 1 $built 1]]} {
    error "scan enable tree: the built tree inverts some scan enable pins"
}

# keep
# Repair adds no buffer on a dont_touch net, so the tree keeps its shape and
# the SE pins rely on its own delay for hold. Its buffers stay free, so that
# repair may still size them. The port buffer is part of the tree:
# buffer_ports then skips scan_en (RSZ-0085), and the clock tree stage fixes
# it beside the pin with the other port buffers.
set_dont_touch [get_nets [concat [$port_net getName] [lmap net $tree_nets {$net getName}]]]

# With SCAN_ENABLE_KEEP_REGIONS the buffers to the registers' regions keep
# their sizes too: timing repair at the clock tree otherwise swapped them to
# SLVT for the shallow branch's ends, although their own window allows LVT.
if {$::env(SCAN_ENABLE_KEEP_REGIONS) ne ""} {
    set kept [lmap name [dict keys [dict merge $plan_root $plan_branches $plan_regions $plan_leaves]] {get_cells $name}]
    set_dont_touch $kept
    puts "scan enable tree: [llength $kept] buffers to the regions keep their sizes"
}

# report
estimate_parasitics -placement
puts "scan enable tree: $sink_count sinks ([llength $fast_pins] on the shallow branch,\
    [llength $memory_pins] on the SRAM gates' drivers), [llength $tree_names] buffers"
foreach {level plan} $levels {
    if {![dict size $plan]} continue
    set fanouts [lmap name [dict keys $plan] {llength [[[[$block findInst $name] findITerm Y] getNet] getITerms]}]
    puts [format "scan enable tree:   %-9s %4d x %-20s max fanout %d" $level [dict size $plan] \
        [dict get $chosen $level] [expr {[tcl::mathfunc::max {*}$fanouts] - 1}]]
}
puts "scan enable tree: levels after the port buffer: 4 to the regions' pins, 2 on the shallow branch,\
    1 to the SRAM gates"
puts [format "scan enable tree: port to SE pin with placement parasitics, regions: latest %.1f ps, earliest %.1f ps" \
    [latest $register_pins] [earliest $register_pins]]
if {[llength $fast_pins]} {
    puts [format "scan enable tree: port to SE pin with placement parasitics, shallow branch: latest %.1f ps,\
        earliest %.1f ps" [latest $fast_pins] [earliest $fast_pins]]
}
if {[llength $memory_pins]} {
    puts [format "scan enable tree: port to SE pin with placement parasitics, SRAM gates: latest %.1f ps,\
        earliest %.1f ps" [latest $memory_pins] [earliest $memory_pins]]
}
set se_pins [concat $register_pins $fast_pins $memory_pins]
set clocks [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
puts [format "scan enable tree: worst SE setup slack %.1f ps, hold slack %.1f ps, clocks %s" \
    [tcl::mathfunc::min {*}[lmap pin $se_pins {get_property $pin slack_max}]] \
    [tcl::mathfunc::min {*}[lmap pin $se_pins {get_property $pin slack_min}]] $clocks]
