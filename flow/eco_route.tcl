foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set eco $::env(ECO_FOLDER)

# The router reads this session from the DEF, since it stops on the database
# of a routed block.
read_def $eco/connected.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $::env(ROUTE_THREADS)

set touched {}
set list [open $eco/touched_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    dict set touched $name 1
}
close $list

# held nets
# Every other net becomes special, its wires and vias fixed shapes, so that
# the router routes the touched nets alone and moves nothing else.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "change routing: $held nets held, [dict size $touched] to route"

# touched nets, on M4 and below so that no mask above M4 changes
lassign [split $::env(SIGNAL_LAYERS) -] bottom
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $eco/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# wiring of the touched nets, as the path operations that build it
set out [open $eco/wiring.txt w]
set routed 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is missing from the routing session"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out "net $name"
        continue
    }
    incr routed
    puts $out "net $name"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set operation [$decoder next]
        switch $operation {
            0 { puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]" }
            1 { puts $out "junction [$decoder getJunctionValue] [$decoder getWireType]" }
            4 { puts $out "point [join [$decoder getPoint]] [$decoder getJunctionId]" }
            5 { puts $out "point_ext [join [$decoder getPoint_ext]] [$decoder getJunctionId]" }
            6 { puts $out "via [[$decoder getVia] getName] [$decoder getJunctionId]" }
            7 { puts $out "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]" }
            8 { puts $out "rect [join [$decoder getRect]]" }
            9 - 10 { }
            11 { puts $out "rule [[$decoder getRule] getName]" }
            12 { break }
            default { error "net $name: wire operation $operation is not copied" }
        }
    }
}
puts $out "end $routed"
close $out
puts "change routing: $routed nets routed"
