set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set design $::env(DESIGN)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# slow and fast corners
define_corners slow fast
foreach library $::env(LIBERTY_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBERTY_FILES) {
    read_liberty -corner fast $library
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
