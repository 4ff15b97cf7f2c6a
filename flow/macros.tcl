source $::env(FLOW_DIR)/macro_rules.tcl

set banks [instances_of fakeram_256x64 4]
set replica [instances_of fakeram7_256x32 1]
set corner_turn [instances_of fakeregfile_64x64 2]
set bins [instances_of fakeregfile_128x64 2]
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $replica] replica_width replica_height
lassign [size_of [lindex $corner_turn 0]] turn_width turn_height
lassign [size_of [lindex $bins 0]] bins_width bins_height

# west column
# Banks 0 and 1 sit in the corners, pins east towards the array, and leave the
# middle of the west edge to the sample input logic.
place_macro -macro_name [lindex $banks 0] -location [list $left [on_tracks [expr {$top - $bank_height}] floor]] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $left [on_tracks $bottom ceil]] -orientation MY

# second column
# Banks 2 and 3 and the replica store hang from the north edge, pins west, on
# the far side of the array channel.
# Macros stacked in a column stand a gap apart. Abutted, the wire to the
# lowest pin of the upper one comes too near the supply stripe at the top of
# the lower one, and their obstructions stand closer than wide metal may.
set gap $::env(MACRO_STACK_GAP)
set column [on_sites [expr {$left + $bank_width + $array_channel}] $left]
if {$top - 2 * $bank_height - $replica_height - 2 * $gap < $bottom} {
    error "the second column needs [expr {2 * $bank_height + $replica_height + 2 * $gap}] um of core height"
}
set column_top [on_tracks [expr {$top - $bank_height}] floor]
set bank3_y [expr {$column_top - $bank_height - $gap}]
place_macro -macro_name [lindex $banks 2] -location [list $column $column_top] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $column $bank3_y] -orientation R0
place_macro -macro_name $replica -location [list $column [expr {$bank3_y - $replica_height - $gap}]] -orientation R0

# corner turn
# Back to back with banks 2 and 3, pins east towards the FFT, centred on the
# line between the two banks.
set turn_x [expr {$column + $bank_width}]
set middle_y $column_top
place_macro -macro_name [lindex $corner_turn 0] -location [list $turn_x $middle_y] -orientation MY
place_macro -macro_name [lindex $corner_turn 1] -location [list $turn_x [on_tracks [expr {$middle_y - $turn_height - $gap}] floor]] -orientation MY

# noncoherent bins
# The third column splits the room east of the corner turn between the FFT and
# detector logic and the east strip, by their cell area; pins face west.
set room [expr {$turn_x + $turn_width}]
set bins_x [on_sites [expr {$room + $middle_share * ($right - $room - $bins_width)}] $left]
set bins_x [clear_of_tracks $bins_x 0]
place_macro -macro_name [lindex $bins 0] -location [list $bins_x $middle_y] -orientation R0
place_macro -macro_name [lindex $bins 1] -location [list $bins_x [on_tracks [expr {$middle_y - $bins_height - $gap}] floor]] -orientation R0

foreach name [concat $banks $replica $corner_turn $bins] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-8s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
