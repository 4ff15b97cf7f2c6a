source $::env(FLOW_DIR)/load.tcl
read_db $results/$::env(ECO_BASE).odb
set block [ord::get_db_block]
set eco $::env(ECO_FOLDER)
set prefix $::env(ECO_NET_PREFIX)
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
set flops {}
set table [open $::env(ECO_PATCH_TABLE)]
set count -1
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        input { dict set inputs [lindex $fields 1] [list net [lindex $fields 2]] }
        input_at { dict set inputs [lindex $fields 1] [list pin [lindex $fields 2]] }
        output { dict set outputs [lindex $fields 1] [list pin [lindex $fields 2]] }
        output_register { dict set outputs [lindex $fields 1] [list register [lindex $fields 2]] }
        gate { lappend gates [lrange $fields 1 end] }
        flop { lappend flops [lrange $fields 1 end] }
        end { set count [lindex $fields 1] }
        "" { }
        default { error "patch table: unparsed line $line" }
    }
}
close $table
if {$count != [llength $gates] + [llength $flops]} {
    error "patch table: $count cells announced, [expr {[llength $gates] + [llength $flops]}] read"
}

proc split_pin {target} {
    set slash [string last / $target]
    list [string range $target 0 [expr {$slash - 1}]] [string range $target [expr {$slash + 1}] end]
}

proc find_pin {block target} {
    lassign [split_pin $target] instance pin
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        return NULL
    }
    $inst findITerm $pin
}

# nets of the patch
# An input reads a net of the base layout, by name or as the net on a pin, an
# output is a new net that takes over a pin, and a wire between two gates is
# a new net. An output that takes over a register input takes the input of
# the hold buffers in front of it, so that their delay stays on the path.
set nets {}
set touched {}
set places {}
dict for {port source} $inputs {
    lassign $source kind name
    if {$kind eq "pin"} {
        set iterm [find_pin $block $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "patch input $port: no net on pin $name in the base layout"
        }
        set net [$iterm getNet]
        set name [$net getName]
    } else {
        set net [$block findNet $name]
    }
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
dict for {port destination} $outputs {
    lassign $destination kind target
    set iterm [find_pin $block $target]
    if {$iterm eq "NULL"} {
        error "patch output $port: no pin $target in the base layout"
    }
    if {$kind eq "register"} {
        while {1} {
            set net [$iterm getNet]
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2 \
                || ![regexp {^hold\d+$} [[$driver getInst] getName]]} break
            set iterm [[$driver getInst] findITerm A]
            puts "change: output $port goes ahead of [[$driver getInst] getName]"
        }
    }
    set net [odb::dbNet_create $block $prefix$port]
    if {$net eq "NULL"} {
        error "patch output $port: net $prefix$port exists in the base layout"
    }
    dict set nets $port $net
    dict set touched [$net getName] $net
    dict set moved $port $iterm
    dict lappend places $port [centre [$iterm getInst]]
}
# spare flop for each flop of the patch
# Only a free spare flop clocked from a leaf buffer of the named clock's tree,
# through no clock gate, may serve, so that the flop makes no new crossing.
# Of those the one nearest to the registers that the patch drives is taken.
# Its D pin leaves the tie net and its output net gains the patch's loads,
# while its clock, scan enable and scan input stay as they are.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# parts of the patch that share no net, each flop with the outputs of its own
set part {}
proc part_of {port} {
    global part
    while {[dict exists $part $port] && [dict get $part $port] ne $port} {
        set port [dict get $part $port]
    }
    return $port
}
foreach cell [concat $gates $flops] {
    set first ""
    foreach connection [lrange $cell [expr {[lsearch -glob $cell *=*]}] end] {
        set port [lindex [split $connection =] 1]
        if {$first eq ""} {
            set first [part_of $port]
            dict set part $first $first
        } else {
            dict set part [part_of $port] $first
        }
    }
}

# A taken flop's output net gains the patch's loads and is routed again on
# ECO_TOP_LAYER and below, so a flop whose output is routed above it would
# change those masks.
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc routed_above {net level} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $level} {
            return 1
        }
    }
    return 0
}

set used {}
set taken {}
foreach flop $flops {
    lassign $flop name master clock
    set flop_part [part_of [lindex [split [lindex $flop 3] =] 1]]
    set target_x 0
    set target_y 0
    set count 0
    dict for {port iterm} $moved {
        if {[part_of $port] ne $flop_part} continue
        lassign [centre [$iterm getInst]] x y
        set target_x [expr {$target_x + $x}]
        set target_y [expr {$target_y + $y}]
        incr count
    }
    if {$count > 0} {
        set target_x [expr {$target_x / $count}]
        set target_y [expr {$target_y / $count}]
    }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
        if {[[$inst getMaster] getName] ne $master || [dict exists $taken [$inst getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {[clock_port $clock_net] ne $clock} continue
        set leaf ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [[$iterm getInst] getMaster]
            }
        }
        if {$leaf eq "" || ![string match BUF* [$leaf getName]]} continue
        set tie [[$inst findITerm D] getNet]
        set tied 0
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [string match spare_*_tie_low [[$iterm getInst] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} continue
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && [routed_above $output $top_level]} continue
        lassign [centre $inst] x y
        lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst $group]
    }
    if {[llength $candidates] == 0} {
        error "flop $name: no free spare $master on a leaf net of $clock"
    }
    set candidates [lsort -integer -index 0 $candidates]
    foreach candidate [lrange $candidates 0 4] {
        lassign $candidate distance inst group
        puts [format "change: flop %s may take %s of group %d, %s um from the registers it drives" \
            $name [$inst getName] $group [microns $distance]]
    }
    lassign [lindex $candidates 0] distance inst group
    dict set taken [$inst getName] 1

    set pins {}
    foreach connection [lrange $flop 3 end] {
        lassign [split $connection =] pin port
        set iterm [$inst findITerm $pin]
        if {$pin eq "QN"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "flop $name: [$inst getName] has no net on QN"
            }
            dict set nets $port $net
        } else {
            if {![dict exists $nets $port]} {
                dict set nets $port [odb::dbNet_create $block $prefix$port]
            }
            set net [dict get $nets $port]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
        }
        dict set touched [$net getName] $net
        dict lappend places $port [centre $inst]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    lappend used [list [$inst getName] $group $master $name [join [lsort $pins] ,] [microns $distance] $clock]
}

foreach gate $gates {
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin port
        if {![dict exists $nets $port]} {
            set net [odb::dbNet_create $block $prefix$port]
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
puts $out "# spares used by the change: spare, group, master, patch gate, pin=net of each signal pin; a flop"
puts $out "# also with the clock it must be on, ahead of its pins"
foreach entry $used {
    if {[llength $entry] > 6} {
        puts $out [join [list flop {*}[lrange $entry 0 3] [lindex $entry 6] [lindex $entry 4]] \t]
    } else {
        puts $out [join [list used {*}[lrange $entry 0 4]] \t]
    }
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
