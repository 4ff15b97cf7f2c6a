set out [lindex $argv 0]
file mkdir $out
set top $::env(DESIGN)

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN for the scan
# swap, and flops with an asynchronous reset have none either. The rest are the
# platform's bars: the smallest cells crowd the pins, and scan flops and clock
# gates come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers
# Registers keep their names and stay where the RTL duplicates them, such as
# the per-half copies of the window register, and never hold a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# Units stay modules while the netlist is built, so that cells can be counted by
# unit, but logic still moves across their borders.
set_keep_hierarchy -all -across

read_rtl -top $top -include rtl {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# clock gates
# The ICG cells of the clock gate wrapper stay, even where one looks always on.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
