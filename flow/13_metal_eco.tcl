source $::env(FLOW_DIR)/load.tcl
read_db $results/12_eco.odb
set block [ord::get_db_block]
set eco $::env(ECO_FOLDER)
file mkdir $eco

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.2f [expr {double($value) / [ord::microns_to_dbu 1]}]
}

# patch table
set inputs {}
set outputs {}
set gates {}
set table [open $::env(ECO_PATCH_TABLE)]
set count -1
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        input { dict set inputs [lindex $fields 1] [lindex $fields 2] }
        output { dict set outputs [lindex $fields 1] [lindex $fields 2] }
        gate { lappend gates [lrange $fields 1 end] }
        end { set count [lindex $fields 1] }
        "" { }
        default { error "patch table: unparsed line $line" }
    }
}
close $table
if {$count != [llength $gates]} {
    error "patch table: $count gates announced, [llength $gates] read"
}

# nets of the patch
# An input reads a net of the base layout, an output is a new net that takes
# over a register pin, and a wire between two gates is a new net.
set nets {}
set touched {}
set places {}
dict for {port name} $inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch input $port: no net $name in the base layout"
    }
    dict set nets $port $net
    dict set touched $name $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend places $port [centre [$iterm getInst]]
        }
    }
}
set moved {}
dict for {port target} $outputs {
    set instance [string range $target 0 [expr {[string last / $target] - 1}]]
    set pin [string range $target [expr {[string last / $target] + 1}] end]
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "patch output $port: no pin $target in the base layout"
    }
    set net [odb::dbNet_create $block search_setup_$port]
    dict set nets $port $net
    dict set touched [$net getName] $net
    dict set moved $port [$inst findITerm $pin]
    dict lappend places $port [centre $inst]
}
foreach gate $gates {
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin port
        if {![dict exists $nets $port]} {
            set net [odb::dbNet_create $block search_setup_$port]
            dict set nets $port $net
            dict set touched [$net getName] $net
        }
    }
}

# free spares by kind, with their groups
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || ![$inst isDoNotTouch]} continue
    dict lappend free $master [list $inst $group {*}[centre $inst]]
}

# spare for each gate
# Gates are taken in the order of the patch, each from the nearest group with
# a free cell of its kind, measured from the mean of the cells it connects to
# that are already placed.
set used {}
foreach gate $gates {
    lassign $gate name master
    set xs {}
    set ys {}
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin port
        if {[dict exists $places $port]} {
            foreach place [dict get $places $port] {
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
    }
    if {[llength $xs] == 0} {
        error "gate $name connects to nothing placed yet: order the patch from inputs to outputs"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "gate $name: no free spare $master left"
    }
    set best -1
    set best_distance 0
    set index 0
    foreach candidate [dict get $free $master] {
        lassign $candidate inst group spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    lassign [lindex [dict get $free $master] $best] inst group spare_x spare_y
    dict set free $master [lreplace [dict get $free $master] $best $best]

    # the spare leaves its ties for the patch's nets
    $inst setDoNotTouch 0
    set pins {}
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin port
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "gate $name: $master has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        $iterm connect [dict get $nets $port]
        lappend pins "$pin=[[dict get $nets $port] getName]"
        if {$pin eq "Y"} {
            dict lappend places $port [list $spare_x $spare_y]
        }
    }
    lappend used [list [$inst getName] $group $master $name [join $pins ,] [microns $best_distance]]
}

# the register pins move to the patch's outputs
dict for {port iterm} $moved {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect [dict get $nets $port]
}

# Every net that gained or lost a pin loses its wiring, to be routed again.
set length 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        set length [expr {$length + [[$net getWire] getLength]}]
        odb::dbWire_destroy [$net getWire]
    }
}
set out [open $eco/wire_before.txt w]
puts $out [microns $length]
close $out

set out [open $eco/spares_used.tsv w]
puts $out "# spares used by the change: spare, group, master, patch gate, pin=net of each signal pin"
foreach entry $used {
    puts $out [join [list used {*}[lrange $entry 0 4]] \t]
}
puts $out "end\t[llength $used]"
close $out

set out [open $eco/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out

puts "change: [llength $used] spares used, [dict size $touched] nets to route again"
foreach entry $used {
    lassign $entry spare group master name pins distance
    puts [format "change: %-20s %-24s group %3d  %s um from its pins" $name $master $group $distance]
}

write_db $eco/connected.odb
write_def $eco/connected.def
