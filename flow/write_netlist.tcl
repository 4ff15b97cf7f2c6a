source $::env(FLOW_DIR)/load.tcl
read_db $::env(NETLIST_DATABASE)

write_verilog $::env(NETLIST_FILE)
