source $::env(FLOW_DIR)/load.tcl
read_db $results/$::env(EQUIV_STAGE).odb

# The proof holds scan off, so the scan outputs leave the netlist as they leave
# the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# taps and fill have no function
set physical_cells {TAPCELL_ASAP7_75t_L}
if {[info exists ::env(PHYSICAL_CELLS)]} {
    set physical_cells $::env(PHYSICAL_CELLS)
}
write_verilog -remove_cells $physical_cells $::env(EQUIV_DIR)/in/netlist.v
