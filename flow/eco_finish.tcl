source $::env(FLOW_DIR)/load_corners.tcl
set eco $::env(ECO_FOLDER)
read_db $eco/connected.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$::env(GRADES_SDC) ne ""} {
    read_sdc $::env(GRADES_SDC)
}
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# wiring of the touched nets from the routing session
set wiring [open $eco/wiring.txt]
set net NULL
set encoder ""
set copied 0
set copied_nets {}
set routed -1
foreach line [split [read $wiring] \n] {
    set fields [split $line]
    set arguments [lrange $fields 1 end]
    if {$encoder ne "" && [lindex $fields 0] in {net end}} {
        $encoder end
        set encoder ""
    }
    switch [lindex $fields 0] {
        net {
            set net [$block findNet [lindex $fields 1]]
            dict set copied_nets [lindex $fields 1] 1
            if {$net eq "NULL"} {
                error "wiring: no net [lindex $fields 1] in the patched layout"
            }
            if {[$net getWire] ne "NULL"} {
                error "wiring: [$net getName] still has wires"
            }
            array unset junction
        }
        path {
            if {$encoder eq ""} {
                set encoder [odb::dbWireEncoder]
                $encoder begin [odb::dbWire_create $net]
                incr copied
            }
            $encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1]
        }
        junction { $encoder newPath $junction([lindex $arguments 0]) [lindex $arguments 1] }
        point { set junction([lindex $arguments 2]) [$encoder addPoint [lindex $arguments 0] [lindex $arguments 1]] }
        point_ext {
            set junction([lindex $arguments 3]) [$encoder addPoint {*}[lrange $arguments 0 2]]
        }
        tech_via { set junction([lindex $arguments 1]) [$encoder addTechVia [$tech findVia [lindex $arguments 0]]] }
        via {
            set via [$block findVia [lindex $arguments 0]]
            if {$via eq "NULL"} {
                error "wiring: via [lindex $arguments 0] is not in the patched layout"
            }
            set junction([lindex $arguments 1]) [$encoder addVia $via]
        }
        rect { $encoder addRect {*}$arguments }
        rule { error "wiring: net [$net getName] has a non-default rule, which is not copied" }
        end { set routed [lindex $fields 1] }
        "" { }
        default { error "wiring: unparsed line $line" }
    }
}
close $wiring
if {$routed != $copied} {
    error "wiring: $routed nets routed, $copied copied"
}
set length 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [dict exists $copied_nets [$net getName]]} {
        set length [expr {$length + [[$net getWire] getLength]}]
    }
}
set before [string trim [read [open $eco/wire_before.txt]]]
puts "change: wiring of $copied nets copied into the patched layout"
puts [format "change: touched nets' wire %.2f um before the change, %.2f um after" $before \
    [expr {double($length) / [ord::microns_to_dbu 1]}]]

# timing as signed off, on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stage $::env(ECO_STAGE)
write_spef $results/$stage.spef
read_spef $results/$stage.spef
set timing $results/reports/${stage}_timing.txt
report_wns > $timing
report_tns >> $timing
report_wns -min >> $timing
report_tns -min >> $timing

# the paths through the patch
set patch_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend patch_pins [$inst getName]/Y
    }
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through [get_pins $patch_pins] -group_path_count 3 \
        -fields {fanout cap slew} >> $timing
    report_checks -path_delay min -corner $corner -through [get_pins $patch_pins] -group_path_count 3 \
        -fields {fanout cap slew} >> $timing
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} >> $timing
    report_checks -path_delay min -corner $corner -group_path_count 3 -fields {fanout cap slew} >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max
report_worst_slack -min

# Repair on the new paths would take spare buffers and hold cells only. The
# stage stops where one is needed, since the patch met its margins as placed.
set margins [list max slow 0 min fast [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]
foreach {delay corner margin} $margins {
    set ends [sta::find_timing_paths -through [get_pins $patch_pins] -path_delay $delay -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "no $delay path through the patch at the $corner corner"
    }
    set slack [[lindex $ends 0] slack]
    puts [format "change: worst %s slack through the patch at the %s corner %.1f ps" $delay $corner \
        [expr {$slack * 1e12}]]
    if {$slack < $margin} {
        error "the patch misses its $delay margin at the $corner corner: a metal-only repair is needed"
    }
}

write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/$stage.v

# the spares used by every change on the base, this one's last
set comments {}
set used {}
foreach table [list $results/$::env(ECO_BASE).spares.tsv $eco/spares_used.tsv] {
    if {![file exists $table]} continue
    set file [open $table]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![string match "end\t*" [lindex $lines end]]} {
        error "spares table $table has no end line"
    }
    set own {}
    foreach line [lrange $lines 0 end-1] {
        if {[string match #* $line]} {
            lappend own $line
        } else {
            lappend used $line
        }
    }
    if {[llength $comments] == 0} {
        set comments $own
    }
}
set out [open $results/$stage.spares.tsv w]
puts $out [join [concat $comments $used] \n]
puts $out "end\t[llength $used]"
close $out
