# Clock arrival at every SRAM clock pin, and the mean clock arrival of the
# registers, at SS and FF, on a stage's layout (its SPEF where the stage has
# one, the placement estimate otherwise). One line a pin in
# MEMORY_TABLE: pin, latest rising arrival at SS and at FF in ps.
source $::env(FLOW_DIR)/load_corners.tcl
set stage $::env(MEMORY_STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    set parasitics "$stage.spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc arrival {pin scene {clock_name clk}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "memory arrivals: no clock arrival at $pin ($scene)"
    }
    if {$clock ne $clock_name} {
        return ""
    }
    return $late
}

set out [open $::env(MEMORY_TABLE) w]
puts $out "# clock arrival at the SRAM clock pins, ps, stage $stage, $parasitics"
puts $out "pin\tss\tff"
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        puts $out [format "%s\t%.1f\t%.1f" $pin [arrival $pin slow] [arrival $pin fast]]
        incr count
    }
}

# the mean over the registers of clk
foreach scene {slow fast} {
    set sum 0.0
    set registers 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set late [arrival [get_full_name $pin] $scene]
        if {$late eq ""} continue
        set sum [expr {$sum + $late}]
        incr registers
    }
    if {$registers == 0} {
        error "memory arrivals: no registers found"
    }
    set mean($scene) [expr {$sum / $registers}]
}
puts $out [format "register_mean\t%.1f\t%.1f" $mean(slow) $mean(fast)]
close $out
puts "memory arrivals: $count SRAM clock pins, $registers registers, stage $stage"
if {$count == 0} {
    error "memory arrivals: no SRAM clock pins found"
}
