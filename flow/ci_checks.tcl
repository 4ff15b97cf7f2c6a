source $::env(FLOW_DIR)/load.tcl
read_db $results/6_scan_stitch.odb
set mode $::env(CHECK_MODE)
read_sdc $::env([string toupper $mode]_SDC)

set block [ord::get_db_block]
set failures {}
set report [open $results/reports/ci_checks_$mode.txt w]

# constraints
# Any warning of check_setup fails: an unconstrained endpoint, an input or
# output without a delay, an unclocked register or a loop.
check_setup -verbose > $results/reports/check_setup_$mode.txt
set channel [open $results/reports/check_setup_$mode.txt]
set setup [string trim [read $channel]]
close $channel
if {$setup ne ""} {
    lappend failures "check_setup: [lindex [split $setup \n] 0]"
}

if {$mode eq "func"} {
    # macros
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend failures "macro $name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macro $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    puts $report "macros: [expr {[llength $boxes] / 2}]"

    # supplies
    # Cells are not yet on their rows here, so the grid is checked by its own shapes.
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    puts $report "supply pins off their net: $open"
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend failures "grid $net: $message"
        }
    }
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "ci checks ($mode): [llength $failures] failed" : "ci checks ($mode): passed"}]
close $report
if {[llength $failures]} {
    error "ci checks ($mode): [join $failures {; }]"
}
