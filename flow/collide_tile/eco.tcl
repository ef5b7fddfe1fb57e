# Collide tile hold ECO

source flow/common/setup.tcl

# Read the fast corner beside the slow one
set fast_liberty [lmap file $liberty { string map {_SS_ _FF_} $file }]
foreach file $fast_liberty {
    read_liberty $file
}
load_stage

# Time both modes on the routed wires, with port budgets from the tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_SS -mode func -liberty $liberty
define_scene func_FF -mode func -liberty $fast_liberty
define_scene shift_SS -mode shift -liberty $liberty
define_scene shift_FF -mode shift -liberty $fast_liberty
read_spef $build/5_3_eco_routed.spef

# Read the constraints again, so that the port budgets count from the mean arrival
# on the extracted wires
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
report_worst_slack -max
report_worst_slack -min

# Pad hold back to 10 ps in hand; the routed tree moved the port registers' clock
# against the mean arrival by a few ps after global routing
remove_fillers
global_route -start_incremental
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
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

save_stage 5_3_eco
