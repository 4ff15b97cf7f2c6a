source $::env(FLOW_DIR)/load.tcl

read_verilog $results/synth/$design.v
link_design $design

# outline
source $results/outline.tcl
set margin $::env(CORE_MARGIN)
set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

source $::env(MACRO_SCRIPT)

# taps
# Cutting rows a halo away from each macro is also the placement keep-out.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
