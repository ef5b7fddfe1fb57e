# Abacus-LBM top timing ECO

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage

# Time both modes at both corners on the routed wires, with port budgets from
# the tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef
report_worst_slack -max
report_worst_slack -min

# Mend slew and setup on the routed wires, then pad hold. Sign-off's
# extraction read the routed top 9 ps worse than this one for setup into the
# writer's entry gate, which a setup margin of 5 ps left short. Hold margins of
# 14 and 20 ps put so many buffers into the strip that the route there no
# longer closed, so hold keeps its 10 ps.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 12
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# Fill and route the touched nets again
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
detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_3_eco_drc.rpt -verbose 1

# Route again while violations remain, twice at most
proc route_violations {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}
for {set pass 2} {$pass <= 3 && [route_violations $reports/5_3_eco_drc.rpt] > 0} {incr pass} {
    puts "route: pass $pass after [route_violations $reports/5_3_eco_drc.rpt] violations"
    detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
        -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}
puts "route: [route_violations $reports/5_3_eco_drc.rpt] violations left"

save_stage 5_3_eco
