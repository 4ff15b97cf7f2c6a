source $::env(FLOW_DIR)/load.tcl
read_db $results/6_scan_stitch.odb

# The proof holds scan off, so the scan outputs leave the netlist as they leave
# the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQUIV_DIR)/in/netlist.v
