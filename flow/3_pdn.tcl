source $::env(FLOW_DIR)/load.tcl
read_db $results/2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 along the rows, straps on M8 and M9, and via stacks from
# the rails straight up to M9, so that M3 to M7 stay free for signals. The M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The corner-turn memories, 8.36 um wide, have a supply stripe only every
# 1.536 um, and all their current climbs the stacks where M9 crosses those
# stripes. The M9 pitch gives each of them two straps of each net.
set width $::env(M9_STRAP_WIDTH)
set pitch $::env(M9_STRAP_PITCH)
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset [expr {$pitch / 4 - $width / 2}]
# An M8 strap runs along the rails and would cut the stack of every rail it
# covers, so it lies between two rails, clear of the stacks' M8 pads. The
# offset places the strap's centre line, midway between two rails.
set width $::env(M8_STRAP_WIDTH)
set pitch $::env(M8_STRAP_PITCH)
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset [expr {$pitch / 4 + 0.135}]
add_pdn_connect -grid core -layers {M1 M2}
# V6 needs 0.078 um between cuts and V8 0.114, more than the default arrays give
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The SRAMs have their supply on M4 across their whole width; stacks join it to
# the M9 straps above. The grid has no halo: the rows, and with them the rails,
# already stop a halo away from each macro, and a halo here keeps a strap over
# one macro from stacking where it lies within the halo of the macro beside it.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
