source $::env(FLOW_DIR)/load.tcl
read_db $results/3_pdn.odb

# Every plain flop becomes the scan flop of the same drive and threshold, under
# the same name. Both have only QN, so the stored value keeps its polarity. SI
# stays open until the chains are stitched by location after global placement.
# The masters differ in their pins, so each flop is rebuilt rather than swapped.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# no other kind of register may be left out of the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $results/4_scan_swap.odb
write_def $results/4_scan_swap.def
