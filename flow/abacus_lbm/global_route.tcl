# Abacus-LBM top global route

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage

# Time both modes at both corners, with port budgets from the tree
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]

# Route the tree on M4 and above, as it was estimated. Hold back half of M2,
# whose tracks the cells' pins take, a fifth of M3 to M5 and a tenth of M6 and
# M7, which cross the macro rows and the strip with few pins in the way.
set_routing_layers -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.2
set_global_routing_layer_adjustment M6-$max_routing_layer 0.1
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the global routes, with hold 10 ps in hand as after the tree
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Buffer the nets that the global routes show too slow or too long before
# setup repair, as after placement: the ECO on the routed wires only sizes
# the drivers of the nets still over the limit
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach scene {func_SS func_FF shift_SS shift_FF} {
    report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -digits 1 > $reports/5_1_grt_$scene.rpt
}
report_stage 5_1_grt
save_stage 5_1_grt
