source $::env(FLOW_DIR)/load_corners.tcl
set stage $::env(CLOCK_STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set fanout_limit $::env(CLOCK_FANOUT_LIMIT)
set failures {}
set out [open $results/reports/clocks_$stage.txt w]

proc both {channel text} {
    puts $channel $text
    puts $text
}

# registers on port paths
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend inputs $port
    }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}

foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]

    # Latency is midway between the early and late arrival of the rising edge.
    set latencies {}
    set largest_fanout 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        set net [get_nets -of_objects $pin]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set largest_fanout [expr {max($largest_fanout, $fanout)}]
        foreach corner {slow fast} {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                dict set latencies $corner [get_full_name $pin] [expr {($early + $late) / 2}]
            }
        }
    }
    if {$largest_fanout > $fanout_limit} {
        lappend failures "$clock: a clock net drives $largest_fanout register pins, so there is no tree"
    }
    both $out "$clock: period $period ps, port registers held within $bar ps of the mean"
    both $out [format "  %-6s %6s %9s %9s %9s %9s %6s %9s" corner sinks mean min max skew ports "worst"]
    dict for {corner pins} $latencies {
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set worst 0.0
        set worst_pin ""
        set ports 0
        dict for {pin latency} $pins {
            if {![dict exists $port_cells [file dirname $pin]]} continue
            incr ports
            if {abs($latency - $mean) > $worst} {
                set worst [expr {abs($latency - $mean)}]
                set worst_pin $pin
            }
        }
        both $out [format "  %-6s %6d %9.1f %9.1f %9.1f %9.1f %6d %9.1f" $corner [llength $values] $mean $low $high \
            [expr {$high - $low}] $ports $worst]
        if {$worst > $bar} {
            lappend failures [format "%s at %s: %s is %.1f ps from the mean" $clock $corner $worst_pin $worst]
        }
    }
    if {![dict size $latencies]} {
        lappend failures "$clock reaches no register"
    }
}

foreach failure $failures {
    both $out "FAIL $failure"
}
both $out "clock report: [expr {[llength $failures] ? "failed" : "passed"}] ([llength $failures] failures)"
close $out
if {[llength $failures]} {
    exit 1
}
