set results $::env(RESULTS)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_detail_place"}]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $results/$stage.def

# the supply grid hides the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results/reports/[expr {$stage eq "7_detail_place" ? "placed" : $stage}].png
