# Global route and repair

source flow/common/setup.tcl

# Read the fast corner beside the slow one
set fast_liberty [lmap file $liberty { string map {_SS_ _FF_} $file }]
foreach file $fast_liberty {
    read_liberty $file
}
load_stage

# Time the functional and shift modes at both corners, with port budgets from the tree
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_SS -mode func -liberty $liberty
define_scene func_FF -mode func -liberty $fast_liberty
define_scene shift_SS -mode shift -liberty $liberty
define_scene shift_FF -mode shift -liberty $fast_liberty

# Route the tree on M4 and above, as it was estimated
set_routing_layers -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the global routes, with hold 10 ps in hand as after the tree
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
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
