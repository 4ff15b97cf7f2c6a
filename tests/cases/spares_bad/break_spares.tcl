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
set name [$spare getName]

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
    clock {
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
        puts "spares bad: clock $name $group [$gate getName]"
    }
}
write_db $::env(SPARES_COPY)
