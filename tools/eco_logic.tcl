set out [lindex $argv 0]
set source [lindex $argv 1]
set top [lindex $argv 2]

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# only the spare kinds
set kinds $::env(ECO_LOGIC_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
    if {[lsearch -exact $kinds [get_name $cell]] < 0} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred
set_design_rules -same_polarity

read_rtl -top $top $source
read_sdc $::env(ECO_LOGIC_SDC)
synthesize -effort high
write_netlist -flat -noattr $out
report_cell_usage
