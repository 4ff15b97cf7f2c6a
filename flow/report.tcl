source $::env(FLOW_DIR)/load.tcl
read_db $results/7_detail_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# timing at the slow corner, ideal clocks
set timing $results/reports/placed_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing

# worst paths of each group, with the units they join and their depth in cells
proc unit_of {name} {
    expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $name}
}
set out [open $results/reports/placed_paths.txt w]
puts $out [format "%8s %6s  %-18s %-18s %s" slack levels from to endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set levels 0
    foreach pin [[$path path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        }
    }
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    if {[get_property [$path startpoint] is_register_clock]} {
        incr levels -1
    }
    puts $out [format "%8.1f %6d  %-18s %-18s %s" [expr {[$path slack] * 1e12}] $levels \
        [unit_of $start] [unit_of $end] $end]
}
close $out

# cells
set block [ord::get_db_block]
set units {}
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr units $unit
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set fixed_area [expr {$fixed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set out [open $results/reports/placed_design.txt w]
puts $out [format "cells %d, area %.1f um2, SLVT %d (%.1f %%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]
puts $out [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $out "cells by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $out [format "  %-24s %6d" $unit $count]
}

# array channel
# The channel runs between the west column and the second column over the full
# core height. Its density is also taken in 10 um squares.
set west 0
set east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west [expr {max($west, [$box xMax])}]
    } else {
        set east [expr {min($east, [$box xMin])}]
    }
}
set square [ord::microns_to_dbu 10]
set squares {}
set channel_area 0.0
set array_cells 0
set array_inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x >= $west && $x < $east}]
    if {[string match u_lag_array.* [$inst getName]]} {
        incr array_cells
        incr array_inside $inside
    }
    if {!$inside} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set channel_area [expr {$channel_area + $area}]
    set key [expr {($x - $west) / $square}],[expr {($y - [$core yMin]) / $square}]
    dict set squares $key [expr {[dict exists $squares $key] ? [dict get $squares $key] + $area : $area}]
}
set width [ord::dbu_to_microns [expr {$east - $west}]]
set height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set halo $::env(MACRO_HALO_X)
puts $out [format "array channel %.3f um wide, %.1f um2 of cells" $width $channel_area]
puts $out [format "  utilization %.1f %% of the channel, %.1f %% of its rows (less the halos)" \
    [expr {100 * $channel_area / ($width * $height)}] [expr {100 * $channel_area / (($width - 2 * $halo) * $height)}]]
puts $out [format "  lag array cells inside it: %d of %d" $array_inside $array_cells]
set densities [lsort -real -decreasing [lmap area [dict values $squares] {expr {$area / 100.0}}]]
puts $out [format "  density in 10 um squares: highest %.0f %%, median %.0f %%" \
    [expr {100 * [lindex $densities 0]}] [expr {100 * [lindex $densities [expr {[llength $densities] / 2}]]}]]
close $out
