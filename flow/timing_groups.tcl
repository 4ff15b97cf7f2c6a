source $::env(FLOW_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
set database [expr {[info exists ::env(TIMING_DATABASE)] ? $::env(TIMING_DATABASE) : "$results/$stage.odb"}]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$results/$stage.spef"}]
set func_sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : $::env(FUNC_SDC)}]
set folder $::env(TIMING_FOLDER)
file mkdir $folder
foreach input [list $database $spef $func_sdc $::env(SHIFT_SDC)] {
    if {![file exists $input]} {
        error "timing groups: $input is missing"
    }
}
read_db $database
set block [ord::get_db_block]

# The parasitics go in before the constraints, so that at_mean_arrival picks
# its reference registers on the extracted layout. They are read again after
# the constraints, whose set_load is otherwise timed on the old loads.
read_spef $spef
set ::clock_tree_built 1

proc instance_of {name} {
    string range $name 0 [expr {[string last / $name] - 1}]
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return (port)
    }
    set instance [instance_of [get_full_name $pin]]
    expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "(top)"}
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc flag {condition} {
    expr {$condition ? 1 : 0}
}

proc report_value {command pattern} {
    with_output_to_variable text {{*}$command}
    if {![regexp $pattern $text -> value]} {
        error "timing groups: no figure in the output of $command: $text"
    }
    return $value
}

# The budget of an input port counts from a reference register whose arrival
# the path objects do not carry, so it is read off one report per port.
proc port_latency {start finish} {
    set key [get_full_name $start]
    if {[info exists ::port_latencies($key)]} {
        return $::port_latencies($key)
    }
    with_output_to_variable text {
        report_checks -path_delay max -from $start -to $finish -format full_clock_expanded -digits 3
    }
    set edge ""
    set before ""
    foreach line [split $text \n] {
        if {$edge eq "" && [regexp {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            set edge $time
        }
        if {[string match "*input external delay*" $line]} {
            break
        }
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+[v^]\s} $line -> time]} {
            set before $time
        }
    }
    if {$edge eq "" || $before eq ""} {
        error "timing groups: no launch clock arrival in the report of $key"
    }
    set ::port_latencies($key) [expr {($before - $edge) * 1e-12}]
}

set columns {endpoint mode check slack startpoint start_unit end_unit levels cell_delay net_delay longest_net
    launch_latency capture_latency launch_clock capture_clock sram_start gate_enable scan port crossing}
set ends_file [open $folder/ends.tsv w]
puts $ends_file [join $columns \t]
set modes_file [open $folder/modes.tsv w]
puts $modes_file [join {mode sdc failing wns tns worst_slack tool_tns} \t]

foreach mode {func shift} sdc [list $func_sdc $::env(SHIFT_SDC)] {
    # The shift mode replaces the functional one, constraints and all, and
    # keeps the libraries and parasitics.
    if {$mode eq "shift"} {
        set_mode shift
    }
    read_sdc $sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    read_spef $spef
    array unset ::port_latencies

    set worst [report_value {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
    set tool_tns [report_value {report_tns -digits 3} {tns max (\S+)}]
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
        -group_path_count 3 > $folder/worst_$mode.txt

    set failing 0
    set tns 0.0
    set wns 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [$end slack]
        if {$slack >= 0} continue
        incr failing
        set tns [expr {$tns + $slack}]
        set wns [expr {min($wns, $slack)}]

        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $finish]
        set start_port [get_property $start is_port]
        set end_port [get_property $finish is_port]
        set launch_clock [get_name [get_property $end startpoint_clock]]
        set capture [$end target_clk]
        set capture_clock [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}]
        set capture_latency [$end target_clk_delay]
        set ignored [expr {[$end is_path_delay] && $capture_latency == 0}]

        # data path, cell arcs against wires
        set points [get_property $end points]
        set cell 0.0
        set net 0.0
        set longest 0.0
        set levels 0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                set step [expr {$arrival - $previous_arrival}]
                if {![get_property $pin is_port] && ![get_property $previous is_port]
                    && [instance_of $name] eq [instance_of [get_full_name $previous]]} {
                    set cell [expr {$cell + $step}]
                    incr levels
                } else {
                    set net [expr {$net + $step}]
                    set longest [expr {max($longest, $step)}]
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }

        # launch, from the clock pin just behind the startpoint on the path
        if {$start_port} {
            set launch_latency [expr {$ignored ? 0.0 : [port_latency $start $finish]}]
        } else {
            set trail [[$end path] pins]
            set at [lsearch -exact $trail $start]
            if {$at < 0 || $at + 1 >= [llength $trail]} {
                error "timing groups: no clock pin behind $start_name"
            }
            set clock_pin [lindex $trail $at+1]
            set clock_arrival [expr {[get_property $clock_pin arrival_max_rise] * 1e-12}]
            set launch_latency [expr {$ignored ? 0.0 : $clock_arrival}]
            set first [expr {[get_property [lindex $points 0] arrival] * 1e-12}]
            set clock_to_output [expr {$first - $launch_latency}]
            if {$clock_to_output <= 0} {
                error "timing groups: $start_name switches at [ps $first], before its clock pin at [ps $launch_latency]"
            }
            set cell [expr {$cell + $clock_to_output * 1e12}]
        }

        # classes
        set end_cell [expr {$end_port ? "" : [get_cells -of_objects $finish]}]
        set end_master [expr {$end_port ? "" : [get_property $end_cell ref_name]}]
        set end_pin [expr {$end_port ? "" : [get_property $finish lib_pin_name]}]
        set sram [expr {!$start_port && [[[$block findInst [instance_of $start_name]] getMaster] isBlock]}]
        set gate [expr {[string match ICG* $end_master] && $end_pin in {ENA SE}}]
        set register_se [expr {!$end_port && !$gate && $end_pin eq "SE"
            && [get_property [get_lib_cells -of_objects $end_cell] is_sequential]}]
        set scan [expr {$start_name eq "scan_en" || $register_se}]
        set port [expr {($start_port && $start_name ne "scan_en") || $end_port}]
        set crossing [expr {$capture_clock ne "" && $launch_clock ne $capture_clock}]

        if {[$end is_path_delay]} {
            set check max_delay
        } elseif {[$end is_output_delay]} {
            set check output
        } elseif {[$end is_gated_clock] || $gate} {
            set check gating
        } else {
            set check [string map {" " _} [$end check_role]]
        }

        puts $ends_file [join [list $end_name $mode $check [ps $slack] $start_name [unit_of $start] [unit_of $finish] \
            $levels [format %.2f $cell] [format %.2f $net] [format %.2f $longest] [ps $launch_latency] \
            [ps $capture_latency] $launch_clock $capture_clock [flag $sram] [flag $gate] [flag $scan] [flag $port] \
            [flag $crossing]] \t]
    }
    puts $modes_file [join [list $mode $sdc $failing [ps $wns] [ps $tns] $worst $tool_tns] \t]
    puts "timing groups: $mode, $failing failing endpoints, worst slack $worst ps, TNS $tool_tns ps"
}
close $ends_file
close $modes_file
