source $::env(FLOW_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set spef $results/$stage.spef
foreach input [list $results/$stage.odb $spef $::env(REPORT_SDC)] {
    if {![file exists $input]} {
        error "scan and gate report: $input is missing"
    }
}
read_db $results/$stage.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
read_spef $spef
set block [ord::get_db_block]
set corner $::env(REPORT_CORNER)
set out [open $::env(REPORT_FILE) w]
puts $out "# stage $stage, $::env(REPORT_SDC), $corner corner, [file tail $spef]"

# scan enable tree
# Each SE pin is reached from the port through buffers only; its depth is the
# number of them, the port buffer included.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    error "scan and gate report: no port scan_en"
}
set port_pin [get_ports scan_en]
set sinks {}
set buffers 0
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                incr buffers
                lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                lappend sinks [list [$inst getName] $master $depth]
            } else {
                error "scan and gate report: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set frontier $next
}
if {![llength $sinks]} {
    error "scan and gate report: scan_en reaches no SE pin"
}

# kind of each SE pin: an SRAM's clock gate, another clock gate, a ring_clk
# register or a clk register
proc gated_block {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set port_arrival_max [get_property $port_pin arrival_max]
set port_arrival_min [get_property $port_pin arrival_min]
set kinds {}
foreach sink $sinks {
    lassign $sink name master depth
    set inst [$block findInst $name]
    if {[string match ICG* $master]} {
        set kind [expr {[gated_block $inst] ? "sram_gate" : "clock_gate"}]
    } else {
        set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
        set kind [expr {$clocks eq "ring_clk" ? "ring_register" : "clk_register"}]
    }
    set pin [get_pins $name/SE]
    dict lappend kinds $kind [list [expr {[get_property $pin arrival_max] - $port_arrival_max}] \
        [expr {[get_property $pin arrival_min] - $port_arrival_min}] $depth \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts $out "scan_en: [llength $sinks] SE pins behind $buffers buffers"
puts $out [format "%-14s %6s %6s %10s %10s %10s %10s" kind pins depth latest earliest setup hold]
foreach kind {clk_register ring_register clock_gate sram_gate} {
    if {![dict exists $kinds $kind]} continue
    set rows [dict get $kinds $kind]
    puts $out [format "%-14s %6d %6d %10.1f %10.1f %10.1f %10.1f" $kind [llength $rows] \
        [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] \
        [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
        [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]] \
        [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]]
}

# clock gates
# Enable and test enable slack of every clock gate, with its clock's arrival
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 1 [get_pins $pin]}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "scan and gate report: no clk arrival at $pin"
    }
    return $late
}
puts $out ""
puts $out [format "%-56s %-6s %8s %8s %8s %8s" gate kind clock enable hold se]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set enable [get_pins $name/ENA]
    if {[[$inst findITerm ENA] getNet] eq "NULL"} continue
    set kind [expr {[gated_block $inst] ? "sram" : "logic"}]
    puts $out [format "%-56s %-6s %8.1f %8.1f %8.1f %8.1f" $name $kind [clock_arrival $name/CLK] \
        [get_property $enable slack_max] [get_property $enable slack_min] [get_property [get_pins $name/SE] slack_max]]
    incr count
}
if {!$count} {
    error "scan and gate report: no clock gate found"
}
close $out
puts "scan and gate report: $count clock gates, [llength $sinks] SE pins, written to $::env(REPORT_FILE)"
