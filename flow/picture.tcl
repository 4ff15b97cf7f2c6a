set results $::env(RESULTS)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_detail_place"}]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $results/$stage.def

# the supply grid hides the cells
set options [list -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# PICTURE_OUT frames the die area exactly, so that a point of the layout maps
# to a pixel by scale alone (flow/mark_picture.py).
if {[info exists ::env(PICTURE_OUT)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
        [expr {[$die yMax] / $dbu}]] {*}$options $::env(PICTURE_OUT)
} else {
    save_image {*}$options $results/reports/[expr {$stage eq "7_detail_place" ? "placed" : $stage}].png
}
