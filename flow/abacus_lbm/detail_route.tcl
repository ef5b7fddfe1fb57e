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

# Route signals on M2 to M7 only, as the tile does; M8 and M9 carry the mesh.
# With M1 open to the router, its M1 wires beside two cells' pins widened the
# metal around a contact (V0.M1.AUX.3 at sign-off, runs/abacus_lbm.rst).
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Route again while violations remain, twice at most: a new call starts from
# the wires in place and reroutes only around the violations. A route that
# stopped with one short left in the band closed this way.
proc route_violations {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}
for {set pass 2} {$pass <= 3 && [route_violations $reports/5_2_route_drc.rpt] > 0} {incr pass} {
    puts "route: pass $pass after [route_violations $reports/5_2_route_drc.rpt] violations"
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $reports/5_2_route_drc.rpt -verbose 1
}
puts "route: [route_violations $reports/5_2_route_drc.rpt] violations left"
check_antennas -report_file $reports/5_2_antenna.rpt

save_stage 5_2_route
