source $::env(FLOW_DIR)/macro_rules.tcl

set banks [instances_of fakeram_256x64 4]
set replica [instances_of fakeram7_256x32 1]
set corner_turn [instances_of fakeregfile_64x64 2]
set bins [instances_of fakeregfile_128x64 2]
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $replica] replica_width replica_height
lassign [size_of [lindex $corner_turn 0]] turn_width turn_height
lassign [size_of [lindex $bins 0]] bins_width bins_height
set gap $::env(MACRO_STACK_GAP)

# west column
# Banks 0 and 1 sit in the corners, pins east towards the array, and leave the
# middle of the west edge to the sample input logic.
set north_y [on_tracks [expr {$top - $bank_height}] floor]
set south_y [on_tracks $bottom ceil]
place_macro -macro_name [lindex $banks 0] -location [list $left $north_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $left $south_y] -orientation MY

# second column
# Banks 2 and 3 stand in the north and south corners of the second column,
# pins west across the array channel, so that the rows between them run
# through from the array to the FFT.
set column [clear_of_tracks [on_sites [expr {$left + $bank_width + $array_channel}] $left] 0]
place_macro -macro_name [lindex $banks 2] -location [list $column $north_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $column $south_y] -orientation R0

# replica store
# North of the array channel, pins east like the banks', with an alley of
# about 5 um of rows west of it for bank 0's pins and the grid's rails. In the
# middle of the channel it split the lag array, whose nets crossed it on M6
# alone and overflowed there. Between banks 0 and 1 it cut the rows west of
# it off the supply grid.
set alley 9.4
place_macro -macro_name $replica -location [list [on_sites [expr {$left + $bank_width + $alley}] $left] \
    [on_tracks [expr {$top - $replica_height}] floor]] -orientation MY

# corner turn
# Back to back with banks 2 and 3, pins east towards the FFT.
set turn_x [expr {$column + $bank_width}]
place_macro -macro_name [lindex $corner_turn 0] -location [list $turn_x [on_tracks [expr {$top - $turn_height}] floor]] \
    -orientation MY
place_macro -macro_name [lindex $corner_turn 1] -location [list $turn_x $south_y] -orientation MY

# noncoherent bins
# In the north and south corners of the third column, pins west towards the
# detector. Stacked, they left the detector's nets to the east strip only M6
# across them, which overflowed. The room east of the corner turn is split
# between the FFT and detector logic and the east strip by their cell area.
set room [expr {$turn_x + $turn_width}]
set bins_x [on_sites [expr {$room + $middle_share * ($right - $room - $bins_width)}] $left]
set bins_x [clear_of_tracks $bins_x 0]
place_macro -macro_name [lindex $bins 0] -location [list $bins_x [on_tracks [expr {$top - $bins_height}] floor]] \
    -orientation R0
place_macro -macro_name [lindex $bins 1] -location [list $bins_x $south_y] -orientation R0

foreach name [concat $banks $replica $corner_turn $bins] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-8s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
