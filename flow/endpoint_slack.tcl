source $::env(FLOW_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set spef $results/$stage.spef
foreach input [list $results/$stage.odb $spef $::env(TIMING_SDC) $::env(ENDPOINTS)] {
    if {![file exists $input]} {
        error "endpoint slack: $input is missing"
    }
}
read_db $results/$stage.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $spef

# setup slack at SS of each listed pin or output port, or "missing" where the
# layout has neither
set in [open $::env(ENDPOINTS)]
set out [open $::env(ENDPOINT_SLACKS) w]
puts $out "endpoint\tslack"
set found 0
set missing 0
foreach name [split [string trim [read $in]] \n] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        puts $out "$name\tmissing"
        incr missing
        continue
    }
    puts $out [format "%s\t%.2f" $name [get_property $pin slack_max]]
    incr found
}
close $in
close $out
puts "endpoint slack: $found endpoints timed, $missing missing, stage $stage, $::env(TIMING_SDC)"
