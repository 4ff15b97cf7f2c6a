set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# trial route
# A global route of the placed design gives each gcell's demand, so that no
# group lands where later wiring, and a metal fix with it, finds no tracks.
# Its guides are dropped again, since every routed stage routes afresh.
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion
foreach net [$block getNets] {
    $net clearGuides
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getRoutingLevel] >= [[[$block getTech] findLayer $bottom] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[[$block getTech] findLayer $top] getRoutingLevel]
        && [$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set capacity 0
        set usage 0
        foreach layer $layers {
            set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
            set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        set demand($i,$j) [list $capacity $usage]
    }
}

# share of the tracks in use over a box, from the trial route
proc congestion {x0 y0 x1 y1} {
    global grid_x grid_y demand
    set capacity 0
    set usage 0
    set first_i [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $x0])}]
    set first_j [expr {max(0, [lsearch -integer -sorted -bisect $grid_y $y0])}]
    for {set i $first_i} {$i < [llength $grid_x] && [lindex $grid_x $i] < $x1} {incr i} {
        for {set j $first_j} {$j < [llength $grid_y] && [lindex $grid_y $j] < $y1} {incr j} {
            lassign $demand($i,$j) c u
            set capacity [expr {$capacity + $c}]
            set usage [expr {$usage + $u}]
        }
    }
    expr {$capacity > 0 ? double($usage) / $capacity : 1.0}
}

# the clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            return [clock_port [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers
# Global placement leaves a few cells over the macros, which legalizing moves
# out to the nearest row. Such registers mark no window.
set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set control_units $::env(SPARE_CONTROL_UNITS)
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[over_macro {*}[centre $inst]]} continue
    set control 0
    foreach unit $control_units {
        if {[string match "$unit.*" [$inst getName]]} {
            set control 1
        }
    }
    lappend registers [list {*}[centre $inst] [clock_port [[$inst findITerm CLK] getNet]] $control]
}

# windows
# The core is cut into windows of about SPARE_PITCH. A window that holds a
# register of a control unit, or of the ring clock, gets a group at its
# centre. Of the other windows, every SPARE_SPARSE_STEP-th in each direction
# gets one, which leaves the lag array and the FFT a coarser grid.
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $::env(SPARE_PITCH)))}]
set lines [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $::env(SPARE_PITCH)))}]
set window_width [expr {double([$core dx]) / $columns}]
set window_height [expr {double([$core dy]) / $lines}]
foreach register $registers {
    lassign $register x y clock control
    set i [expr {min($columns - 1, int(($x - [$core xMin]) / $window_width))}]
    set j [expr {min($lines - 1, int(($y - [$core yMin]) / $window_height))}]
    if {$control} {
        set window_control($i,$j) 1
    }
    if {$clock eq "ring_clk"} {
        set window_ring($i,$j) 1
    }
}

set step $::env(SPARE_SPARSE_STEP)
set groups {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set dense [expr {[info exists window_control($i,$j)] || [info exists window_ring($i,$j)]}]
        if {!$dense && ($i % $step != $step / 2 || $j % $step != $step / 2)} continue
        set x [expr {round([$core xMin] + ($i + 0.5) * $window_width)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $window_height)}]
        lappend groups [list $x $y [expr {$dense ? "dense" : "sparse"}] [info exists window_ring($i,$j)]]
    }
}

# rows and what already stands in them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# cells of a group, packed into rows of at most SPARE_GROUP_WIDTH
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set cells {}
for {set k 0} {$k < $::env(SPARE_FLOPS)} {incr k} {
    lappend cells [list flop $flop_master]
}
foreach name $::env(SPARE_GATES) {
    lappend cells [list gate [$db findMaster $name]]
}
lappend cells [list tie_low [$db findMaster $::env(SPARE_TIE_LOW)]] [list tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]]
set limit [ord::microns_to_dbu $::env(SPARE_GROUP_WIDTH)]
set rows_of_group {{}}
set row_width 0
foreach cell $cells {
    set width [[lindex $cell 1] getWidth]
    if {$row_width + $width > $limit && $row_width > 0} {
        lappend rows_of_group {}
        set row_width 0
    }
    lset rows_of_group end [concat [lindex $rows_of_group end] [list $cell]]
    incr row_width $width
}
set widths [lmap part $rows_of_group {tcl::mathop::+ 0 {*}[lmap cell $part {[lindex $cell 1] getWidth}]}]
set group_width [tcl::mathfunc::max {*}$widths]
set group_height [expr {[llength $rows_of_group] * $row_height}]

# room for one row of a group, inside a row segment and clear of taps and
# earlier groups
proc row_fits {y x0 x1} {
    global segments taken
    if {![dict exists $segments $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $segments $y] {
        lassign $segment start end
        if {$x0 >= $start && $x1 <= $end} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span start end
            if {$x0 < $end && $x1 > $start} {
                return 0
            }
        }
    }
    return 1
}

# Candidates lie on the site grid and the rows, nearest first. Rows stop a
# halo away from each macro, so a group that fits the rows stays out of the
# halos.
set search [ord::microns_to_dbu $::env(SPARE_SEARCH)]
set offsets {}
for {set dy [expr {-$search / $row_height}]} {$dy <= $search / $row_height} {incr dy} {
    for {set dx [expr {-$search / (4 * $site_width)}]} {$dx <= $search / (4 * $site_width)} {incr dx} {
        set distance [expr {abs($dx) * 4 * $site_width + abs($dy) * $row_height}]
        if {$distance <= $search} {
            lappend offsets [list $distance $dy [expr {$dx * 4}]]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]
set margin [ord::microns_to_dbu 2]
set origin_x [$core xMin]

set placed {}
set index 0
foreach group $groups {
    lassign $group target_x target_y kind ring
    set base_row [lsearch -integer -sorted -bisect $row_ys [expr {$target_y - $group_height / 2}]]
    set base_site [expr {($target_x - $group_width / 2 - $origin_x) / $site_width}]
    set spot ""
    foreach offset $offsets {
        lassign $offset distance dy dx
        set first [expr {$base_row + $dy}]
        if {$first < 0 || $first + [llength $rows_of_group] > [llength $row_ys]} continue
        set x0 [expr {$origin_x + ($base_site + $dx) * $site_width}]
        set fits 1
        set k $first
        foreach width $widths {
            if {![row_fits [lindex $row_ys $k] $x0 [expr {$x0 + $width}]]} {
                set fits 0
                break
            }
            incr k
        }
        if {!$fits} continue
        set y0 [lindex $row_ys $first]
        if {[congestion [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x0 + $group_width + $margin}] \
            [expr {$y0 + $group_height + $margin}]] > $::env(SPARE_CONGESTION_LIMIT)} continue
        set spot [list $x0 $first]
        break
    }
    if {$spot eq ""} {
        error "spare cells: no free place for a group within $::env(SPARE_SEARCH) um of\
            ([ord::dbu_to_microns $target_x], [ord::dbu_to_microns $target_y])"
    }
    lassign $spot x0 first

    # cells
    set low [odb::dbNet_create $block "spare_${index}_low"]
    set high [odb::dbNet_create $block "spare_${index}_high"]
    set number 0
    set flops 0
    set members {}
    set k $first
    foreach part $rows_of_group {
        set y [lindex $row_ys $k]
        incr k
        set orient [lindex [dict get $segments $y] 0 2]
        set x $x0
        foreach cell $part {
            lassign $cell role master
            switch $role {
                tie_low {set name "spare_${index}_tie_low"}
                tie_high {set name "spare_${index}_tie_high"}
                default {set name "spare_${index}_[incr number]"}
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            incr x [$master getWidth]

            switch $role {
                tie_low {[$inst findITerm L] connect $low}
                tie_high {[$inst findITerm H] connect $high}
                flop {
                    # A ring group's first flop runs on the ring clock and the
                    # rest on the core clock, as the register file's cells lie
                    # among the ring node's.
                    set clock [expr {$ring && $flops == 0 ? "ring_clk" : "clk"}]
                    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
                    incr flops
                }
                gate {
                    set tie [expr {[$master getName] in $::env(SPARE_HIGH_GATES) ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie
                        }
                    }
                }
            }
            if {$role ne "flop"} {
                lappend members $inst
            }
        }
    }
    foreach net [list $low $high] {
        if {[llength [$net getITerms]] == 1} {
            error "spare cells: group $index leaves [$net getName] without a load"
        }
    }
    set_dont_touch [get_cells [lmap inst $members {$inst getName}]]
    lappend placed [list $index $kind $ring [expr {$x0 + $group_width / 2}] \
        [expr {[lindex $row_ys $first] + $group_height / 2}]]
    incr index
}
global_connect

# reach by clock, from each register of the control units to the nearest group
# that holds a flop on its clock
set worst {clk 0 ring_clk 0}
foreach register $registers {
    lassign $register x y clock control
    if {!$control && $clock ne "ring_clk"} continue
    set nearest ""
    foreach group $placed {
        lassign $group number kind ring group_x group_y
        if {$clock eq "ring_clk" && !$ring} continue
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    dict set worst $clock [expr {max([dict get $worst $clock], $nearest)}]
}

set area 0
set count 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    set size [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $size}]
    if {[string match spare_* [$inst getName]]} {
        set area [expr {$area + $size}]
        incr count
    }
}
set dense [llength [lsearch -all -index 1 $placed dense]]
set ring_groups [llength [lsearch -all -index 2 $placed 1]]
puts [format "spare cells: %d groups (%d dense, %d sparse, %d by the ring node), %d cells, %.1f um2, %.2f%% of the standard cells" \
    [llength $placed] $dense [expr {[llength $placed] - $dense}] $ring_groups $count \
    [expr {$area / 1e6}] [expr {100.0 * $area / $cell_area}]]
puts [format "spare cells: windows %d x %d of %.2f x %.2f um, farthest control register %.1f um (clk), %.1f um (ring_clk)" \
    $columns $lines [expr {$window_width / [ord::microns_to_dbu 1]}] [expr {$window_height / [ord::microns_to_dbu 1]}] \
    [ord::dbu_to_microns [dict get $worst clk]] [ord::dbu_to_microns [dict get $worst ring_clk]]]
