# Abacus-LBM top detailed route

source flow/common/setup.tcl
read_level_liberty $corner
load_stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Fill the rows before routing, decap first; decap placed after routing can land
# against wires. Each threshold's implant needs fillers of its own.
set fillers {}
foreach vt $::env(FLOW_VTS) {
    set suffix _ASAP7_75t_[string map {VT ""} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers $cell$suffix
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Reach each row-buffer pin from below by a short M4 stub ending in a via to
# M5. After the quarter turn the pins face south, and a via inside a pin puts
# its M4 enclosure within a corner spacing of the macro's own supply straps,
# which begin 24 nm past the pin edge; the router, left alone, finds no clean
# way in and leaves shorts. The stub is the macro's intended M4 access turned
# with it. The M4 rules mark it as a wrong-way shape, so it is drawn as fixed
# wire, which the router works around and does not try to mend.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set stub_via [[ord::get_db_tech] findVia VIA45]
set stub_length 48
set stubs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set wire [$net getWire]
        if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $m4 FIXED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y - $stub_length}]
        $encoder addTechVia $stub_via
        $encoder end
        incr stubs
    }
}
puts "route: $stubs row-buffer pins reached by stubs"

# Route signals on M1 to M7 only; M8 and M9 carry the mesh
detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt

save_stage 5_2_route
