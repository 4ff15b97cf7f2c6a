source $::env(FLOW_DIR)/load.tcl
read_db $results/1_floorplan.odb

set block [ord::get_db_block]

# pins
# Both grades keep the pins of release 1.4, so the chip takes either without
# a change to its floorplan. They were placed by side from the data flow:
# samples on the west edge between the first two capture banks, results on
# the east edge, the ring on the north edge east of the second memory column,
# and clock, reset and scan on the south edge, the clock below the middle of
# the array channel. flow/pins.tsv holds them as release 1.4's abstract gives
# them.
set table [open $::env(PIN_TABLE)]
set placed {}
foreach line [split [string trim [read $table]] \n] {
    if {[string match #* $line] || [string match pin\t* $line]} continue
    lassign [split $line \t] name layer x_min y_min x_max y_max
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $::env(PIN_TABLE) is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
        -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    lappend placed $name
}
close $table

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] has no line in $::env(PIN_TABLE)"
    }
}
puts "pins: [llength $placed] pins placed from $::env(PIN_TABLE)"

write_db $results/2_pins.odb
write_def $results/2_pins.def
