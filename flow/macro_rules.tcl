set block [ord::get_db_block]
set core_box [$block getCoreArea]
set left [ord::dbu_to_microns [$core_box xMin]]
set bottom [ord::dbu_to_microns [$core_box yMin]]
set right [ord::dbu_to_microns [$core_box xMax]]
set top [ord::dbu_to_microns [$core_box yMax]]

proc instances_of {master count} {
    set names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
    if {[llength $names] != $count} {
        error "expected $count instances of $master, found [llength $names]"
    }
    return $names
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# x on the site grid from the core origin
proc on_sites {x origin} {
    expr {$origin + round(($x - $origin) / 0.054) * 0.054}
}

# The SRAM pins sit 0.06 um above a multiple of the M4 pitch, so a macro whose
# bottom lies on that pitch has its pins on M4 tracks.
proc on_tracks {y direction} {
    set steps [expr {round($y / 0.048 * 1e4) / 1e4}]
    expr {[tcl::mathfunc::$direction $steps] * 0.048}
}

# Where a vertical M5 track runs over the pins at a macro's edge, the router
# drops vias onto them whose M4 pads reach the macro's obstruction. Such a
# macro moves east by whole sites until no track crosses its pins.
proc clear_of_tracks {x pin_offset} {
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set pin_width 0.024
    while 1 {
        set low [ord::microns_to_dbu [expr {$x + $pin_offset}]]
        set high [ord::microns_to_dbu [expr {$x + $pin_offset + $pin_width}]]
        set crossed 0
        foreach track [$tracks getGridX] {
            if {$track >= $low && $track <= $high} {
                set crossed 1
                break
            }
        }
        if {!$crossed} {
            return $x
        }
        set x [expr {$x + 0.054}]
    }
}
