# Route of the changed nets alone

# The router moves wires of nets that it was not asked to route, clock trunks
# included, and fixed wires stall it. Every other net is therefore held as
# special wiring in a session of its own, read from the DEF, and only the
# changed nets' wires are taken from it.
source flow/common/setup.tcl
read_kit_lefs
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
set input [expr {[info exists ::env(METAL_ROUTE_DEF)] ? $::env(METAL_ROUTE_DEF) : "$build/6_1_connect.def"}]
set nets_file [expr {[info exists ::env(METAL_ROUTE_NETS)] ? $::env(METAL_ROUTE_NETS) : "$build/metal_nets.txt"}]
set output [expr {[info exists ::env(METAL_ROUTE_OUTPUT)] ? $::env(METAL_ROUTE_OUTPUT) : "$build/6_2_route_scratch.def"}]
read_def $input
set db_block [ord::get_db_block]

# Take the wires off the nets to route, where they still have some
set stream [open $nets_file]
set changed [split [string trim [read $stream]] "\n"]
close $stream
foreach name $changed {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Hold every other routed net as special wiring
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# Route the changed nets on M2 to M7, as the base's signals are
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -no_timing \
    -output_drc $reports/6_2_route_drc.rpt -verbose 1

write_def $output
puts "route: done"
