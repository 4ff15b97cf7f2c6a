source $::env(FLOW_DIR)/load.tcl
set stage $::env(CELL_FUNCTIONS_STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]

# Cells count under the unit that synthesis named them by. Clock tree, repair
# and hold buffers carry no unit name and stay out of the table, as a metal
# fix changes only the unit's own logic.
set units $::env(SPARE_CONTROL_UNITS)
set counts {}
set totals {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit ""
    foreach candidate $units {
        if {[string match "$candidate.*" $name]} {
            set unit $candidate
        }
    }
    if {$unit eq "" || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+?)(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)(DC)?_ASAP7_75t_S?L$} $master -> family]} {
        error "cell functions: no family in $master ([$inst getName])"
    }
    regsub {^HB[0-9]$} $family HB family
    dict incr counts "$family $unit"
    dict incr totals $family
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        dict incr registers $unit
    }
}
if {[dict size $totals] == 0} {
    error "cell functions: no cells of $units in $stage"
}

# table
set columns [lmap unit $units {regsub {^u_} [lindex [split $unit .] end] {}}]
set line [format "%-10s" family]
foreach column $columns {
    append line [format " %9s" [string range $column 0 8]]
}
puts "[format "%s %7s %6s" $line all share]"
set all [tcl::mathop::+ {*}[dict values $totals]]
set rows {}
dict for {family total} $totals {
    lappend rows [list $family $total]
}
foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
    lassign $row family total
    set line [format "%-10s" $family]
    foreach unit $units {
        set count 0
        if {[dict exists $counts "$family $unit"]} {
            set count [dict get $counts "$family $unit"]
        }
        append line [format " %9d" $count]
    }
    puts [format "%s %7d %5.1f%%" $line $total [expr {100.0 * $total / $all}]]
}
set line [format "%-10s" cells]
foreach unit $units {
    set count 0
    dict for {key value} $counts {
        if {[lindex $key 1] eq $unit} {
            incr count $value
        }
    }
    append line [format " %9d" $count]
}
puts [format "%s %7d" $line $all]
set line [format "%-10s" registers]
foreach unit $units {
    append line [format " %9d" [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]]
}
puts [format "%s %7d" $line [tcl::mathop::+ {*}[dict values $registers]]]
puts "cell functions: stage $stage, [dict size $totals] families in [llength $units] units"
