source $::env(FLOW_DIR)/load.tcl
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

proc ports {pattern} {
    lmap port [get_ports $pattern] {get_full_name $port}
}

proc macro_box {master} {
    set boxes {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
        lappend boxes [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
    }
    lsort -real -index 0 $boxes
}

set banks [macro_box fakeram_256x64]
lassign [lindex $banks 0] west_xmin west_ymin west_xmax west_ymax
lassign [lindex $banks 1] - other_ymin - other_ymax
set column_x [lindex $banks 2 0]
set column_right [lindex $banks 2 2]
set halo_y $::env(MACRO_HALO_Y)

# samples, west edge
# Only the stretch between banks 0 and 1 is open, with the input logic behind it.
set gap_bottom [expr {min($west_ymax, $other_ymax) + $halo_y}]
set gap_top [expr {max($west_ymin, $other_ymin) - $halo_y}]
set_io_pin_constraint -pin_names [ports {s_axis_*}] -region left:$gap_bottom-$gap_top

# results, east edge
set_io_pin_constraint -pin_names [ports {m_axis_*}] -region right:*

# register ring, north edge, east of the second column
set_io_pin_constraint -pin_names [ports {ring_*}] -region top:[expr {$column_right + 2}]-[expr {$die_width - 2}]

# clock, reset and scan, south edge
# The clock enters below the middle of the array channel, which holds most of
# the registers.
set channel_middle [expr {($west_xmax + $column_x) / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$channel_middle - 3}]-[expr {$channel_middle + 3}]
set_io_pin_constraint -pin_names [concat scan_en [ports {scan_in*}] [ports {scan_out*}]] \
    -region bottom:[expr {$west_xmax + 2}]-[expr {$die_width - 2}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $results/2_pins.odb
write_def $results/2_pins.def
