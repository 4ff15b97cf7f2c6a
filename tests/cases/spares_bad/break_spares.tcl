source $::env(FLOW_DIR)/load.tcl
read_db $::env(SPARES_DATABASE)
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $closest} {
            set best $candidate
            set closest $distance
        }
    }
    return $best
}

# the port behind a clock net through buffers and inverters, empty past any
# other cell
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "break spares: net [$net getName] has no driver"
}

# the flop that the change took, from its list
set taken_faults {clock_flop taken_gated taken_unbuffered taken_tied_enable taken_no_successor taken_no_patch}
if {$fault in $taken_faults} {
    set listing [open $::env(SPARES_USED)]
    set lines [split [string trimright [read $listing] \n] \n]
    close $listing
    set taken_line ""
    set listed {}
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] in {used flop}} {
            dict set listed [lindex $fields 1] 1
        }
        if {[lindex $fields 0] eq "flop" && [lindex $fields 5] eq "ring_clk"} {
            set taken_line $fields
        }
    }
    if {$taken_line eq ""} {
        error "break spares: $::env(SPARES_USED) lists no flop on ring_clk"
    }
    lassign $taken_line _ taken_name taken_group master _ taken_clock
    set taken [$block findInst $taken_name]
    if {$taken eq "NULL"} {
        error "break spares: $taken_name is not in $::env(SPARES_DATABASE)"
    }
}

if {$fault eq "clock_flop"} {
    # the nearest free spare flop on clk, clocked from a leaf buffer and tied
    # at D
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [dict exists $listed [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {[clock_port $clock_net] ne "clk"} continue
        if {![string match BUF* [[[driver_of $clock_net] getMaster] getName]]} continue
        set tie [[$inst findITerm D] getNet]
        if {$tie eq "NULL" || ![string match spare_*_tie_low [[driver_of $tie] getName]]} continue
        lappend candidates $inst
    }
    set spare [nearest $taken $candidates]
    if {$spare eq ""} {
        error "break spares: no free spare flop on clk"
    }
    regexp {^spare_(\d+)_} [$spare getName] -> group
} elseif {$fault in $taken_faults} {
    set spare $taken
    set group $taken_group
} else {
    # a cell of the group in the middle of the numbering
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    set group [lindex [lsort -integer [dict keys $groups]] [expr {[dict size $groups] / 2}]]
    set masters {
        drive NAND2x1_ASAP7_75t_L use NAND2x1_ASAP7_75t_L missing XOR2x1_ASAP7_75t_L placed XOR2x1_ASAP7_75t_L
        halo AO32x1_ASAP7_75t_L clock SDFHx1_ASAP7_75t_L
    }
    if {![dict exists $masters $fault]} {
        error "break spares: no fault '$fault'"
    }
    set master [dict get $masters $fault]
    set spare ""
    foreach inst [dict get $groups $group] {
        if {[[$inst getMaster] getName] eq $master} {
            set spare $inst
            break
        }
    }
    if {$spare eq ""} {
        error "break spares: group $group has no $master"
    }
}
set name [$spare getName]

# the input pins on a flop's output, split into the chain's (the next scan
# input, or a repeater outside the spares in front of it) and the patch's
proc output_pins {flop part} {
    set pins {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        set chain [expr {([string match SDFH* $load_master] && [[$iterm getMTerm] getName] eq "SI")
            || ([regexp {^(BUF|HB|INV)} $load_master] && ![string match spare_* [$load getName]])}]
        if {$chain == ($part eq "chain")} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_names {iterms} {
    set names {}
    foreach iterm $iterms {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    join $names ,
}

# the first NAND2 input of the scheduler, for the faults that load a spare
proc scheduler_input {block} {
    foreach inst [$block getInsts] {
        if {[string match u_scheduler.* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    error "break spares: no scheduler gate to drive"
}

# As in a metal fix, dont_touch is lifted for the edit and set again after it.
$spare setDoNotTouch 0

switch $fault {
    drive {
        # The spare takes over one input of a scheduler gate.
        set load [scheduler_input $block]
        set net [odb::dbNet_create $block "${name}_bad"]
        [$spare findITerm Y] connect $net
        $load disconnect
        $load connect $net
        $spare setDoNotTouch 1
        puts "spares bad: drive $name $group [[$load getInst] getName]/A"
    }
    use {
        # A correct fix: the spare goes in front of a scheduler gate's input A,
        # on that input's net and the gate's B net, and its list is written
        # beside the copy. dont_touch stays lifted.
        set load [scheduler_input $block]
        set gate [$load getInst]
        set first [$load getNet]
        set second [[$gate findITerm B] getNet]
        set net [odb::dbNet_create $block "${name}_patch"]
        foreach pin {A B} {
            [$spare findITerm $pin] disconnect
        }
        [$spare findITerm A] connect $first
        [$spare findITerm B] connect $second
        [$spare findITerm Y] connect $net
        $load disconnect
        $load connect $net
        set list [open [file dirname $::env(SPARES_COPY)]/used.tsv w]
        puts $list "# spares used by the fix"
        puts $list [join [list used $name $group $master patch_nand \
            "A=[$first getName],B=[$second getName],Y=[$net getName]"] \t]
        puts $list "end\t1"
        close $list
        puts "spares bad: use $name $group [$gate getName]/A"
    }
    missing {
        odb::dbInst_destroy $spare
        puts "spares bad: missing $name $group"
    }
    placed {
        $spare setPlacementStatus PLACED
        $spare setDoNotTouch 1
        puts "spares bad: placed $name $group"
    }
    halo {
        # The cell keeps its status and moves into the halo beside the
        # nearest memory, halfway between its edge and the halo's.
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros $inst
            }
        }
        set macro [nearest $spare $macros]
        set box [$macro getBBox]
        set cell [$spare getBBox]
        set halo [ord::microns_to_dbu $::env(MACRO_HALO_X)]
        set x [expr {[$box xMax] + $halo / 2 - [$cell getDX] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set status [$spare getPlacementStatus]
        $spare setPlacementStatus PLACED
        $spare setLocation $x $y
        $spare setPlacementStatus $status
        $spare setDoNotTouch 1
        puts "spares bad: halo $name $group [$macro getName]"
    }
    clock -
    taken_gated {
        # The flop's clock moves from its leaf net to the gated branch of the
        # nearest clock gate.
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend gates $inst
            }
        }
        set gate [nearest $spare $gates]
        set pin [$spare findITerm CLK]
        $pin disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
        puts "spares bad: $fault $name $group [$gate getName]"
    }
    taken_unbuffered {
        # The clock skips the tree and is taken from the port's own net, in
        # front of the root buffer.
        set net [[$block findBTerm $taken_clock] getNet]
        set pin [$spare findITerm CLK]
        $pin disconnect
        $pin connect $net
        puts "spares bad: $fault $name $group [$net getName]"
    }
    taken_tied_enable {
        # The scan enable tree is under dont_touch, lifted on the branch for
        # the edit as well.
        set net [[[$block findInst spare_${group}_tie_low] findITerm L] getNet]
        set pin [$spare findITerm SE]
        set branch [$pin getNet]
        $branch setDoNotTouch 0
        $pin disconnect
        $branch setDoNotTouch 1
        $pin connect $net
        puts "spares bad: $fault $name $group [$net getName]"
    }
    taken_no_successor {
        # The link to the next scan input is cut and left open.
        set pins [output_pins $spare chain]
        if {$pins eq ""} {
            error "break spares: $name drives no scan successor"
        }
        foreach pin $pins {
            $pin disconnect
        }
        puts "spares bad: $fault $name $group [pin_names $pins]"
    }
    taken_no_patch {
        # The patch's pins move to a net of their own that nothing drives.
        set pins [output_pins $spare patch]
        if {$pins eq ""} {
            error "break spares: $name drives no pin of the patch"
        }
        set net [odb::dbNet_create $block "${name}_floating"]
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        puts "spares bad: $fault $name $group [pin_names $pins]"
    }
    clock_flop {
        # The taken flop's role moves to the clk flop: its D net and the
        # patch's loads on its output, which are every pin there but the
        # chain's next scan input. The taken flop goes back to its tie.
        set data [[$taken findITerm D] getNet]
        set output [[$spare findITerm QN] getNet]
        foreach iterm [output_pins $taken patch] {
            $iterm disconnect
            $iterm connect $output
        }
        [$spare findITerm D] disconnect
        [$spare findITerm D] connect $data
        [$taken findITerm D] disconnect
        [$taken findITerm D] connect [[[$block findInst spare_${taken_group}_tie_low] findITerm L] getNet]
        puts "spares bad: clock_flop $name $group in place of $taken_name of group $taken_group"
    }
}

# the list as the layout now stands, with the clk flop of clock_flop in
# place of the taken one and still on ring_clk
if {$fault in $taken_faults} {
    set list [open [file dirname $::env(SPARES_COPY)]/used.tsv w]
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] ni {used flop}} {
            puts $list $line
            continue
        }
        set inst [$block findInst [lindex $fields 1]]
        if {[lindex $fields 0] eq "flop" && [lindex $fields 1] eq $taken_name} {
            set inst $spare
            set fields [lreplace $fields 1 2 $name $group]
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
            set pins [lsort $pins]
        } else {
            set pins {}
            foreach pair [split [lindex $fields end] ,] {
                set pin [lindex [split $pair =] 0]
                lappend pins "$pin=[[[$inst findITerm $pin] getNet] getName]"
            }
        }
        puts $list [join [lreplace $fields end end [join $pins ,]] \t]
    }
    close $list
}

write_db $::env(SPARES_COPY)
