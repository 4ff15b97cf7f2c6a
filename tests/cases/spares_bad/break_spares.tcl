source $::env(FLOW_DIR)/load.tcl
read_db $::env(SPARES_DATABASE)
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)

# a gate of the group in the middle of the numbering
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set group [lindex [lsort -integer [dict keys $groups]] [expr {[dict size $groups] / 2}]]
set master [expr {$fault eq "drive" ? "NAND2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}]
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

# As in a metal fix, dont_touch is lifted for the edit and set again after it.
$spare setDoNotTouch 0

switch $fault {
    drive {
        # The spare takes over one input of a scheduler gate.
        set load ""
        foreach inst [$block getInsts] {
            if {[string match u_scheduler.* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
                set load [$inst findITerm A]
                break
            }
        }
        if {$load eq ""} {
            error "break spares: no scheduler gate to drive"
        }
        set net [odb::dbNet_create $block "${name}_bad"]
        [$spare findITerm Y] connect $net
        $load disconnect
        $load connect $net
        $spare setDoNotTouch 1
        puts "spares bad: drive $name $group [[$load getInst] getName]/A"
    }
    missing {
        odb::dbInst_destroy $spare
        puts "spares bad: missing $name $group"
    }
    default {
        error "break spares: no fault '$fault'"
    }
}
write_db $::env(SPARES_COPY)
