# Clock gates and the registers behind them, on a stage's layout. A register
# is gated when its clock pin's net, traced back through buffers and
# inverters, leads to a clock gate's output. A gate that drives an SRAM clock
# pin counts as a memory gate, whatever registers it also clocks, any other as
# a register gate. SRAM clock pins are counted with and without a gate. Writes
# CLOCK_GATES_TABLE: one line a gate (name, kind, registers behind it), then
# the totals.
source $::env(FLOW_DIR)/load_corners.tcl
set stage $::env(CLOCK_GATES_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# the gate (or "") that a net's clock comes through
proc gate_of {net} {
    if {[info exists ::gate_cache($net)]} {
        return $::gate_cache($net)
    }
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            set found [$inst getName]
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            if {[$input getNet] ne "NULL"} {
                set found [gate_of [$input getNet]]
            }
        }
    }
    set ::gate_cache($net) $found
    return $found
}

set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        dict set gates [$inst getName] {kind register count 0}
    }
}
set registers 0
set gated 0
set memory_pins 0
set memory_gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_gate $inst]} continue
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                incr memory_pins
                set gate [gate_of [$iterm getNet]]
                if {$gate ne ""} {
                    incr memory_gated
                    dict set gates $gate kind memory
                }
            }
        }
        continue
    }
    if {![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    incr registers
    set gate [gate_of [$clock getNet]]
    if {$gate ne ""} {
        incr gated
        dict set gates $gate count [expr {[dict get $gates $gate count] + 1}]
    }
}
if {$registers == 0} {
    error "clock gates: no registers found"
}

set out [open $::env(CLOCK_GATES_TABLE) w]
puts $out "# clock gates of stage $stage"
puts $out "gate\tkind\tregisters"
set kinds {register 0 memory 0}
foreach gate [lsort [dict keys $gates]] {
    set kind [dict get $gates $gate kind]
    dict incr kinds $kind
    puts $out "$gate\t$kind\t[dict get $gates $gate count]"
}
set summary [format "register gates %d, memory gates %d, registers %d, gated %d (%.1f%%), SRAM clock pins %d, gated %d" \
    [dict get $kinds register] [dict get $kinds memory] $registers $gated [expr {100.0 * $gated / $registers}] \
    $memory_pins $memory_gated]
puts $out "# $summary"
close $out
puts "clock gates: $summary"
