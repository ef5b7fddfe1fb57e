# Final database, netlist and reports

source flow/common/setup.tcl

# Read the fast and typical corners beside the slow one
set fast_liberty [lmap file $liberty { string map {_SS_ _FF_} $file }]
set typical_liberty [lmap file $liberty { string map {_SS_ _TT_} $file }]
foreach file [concat $fast_liberty $typical_liberty] {
    read_liberty $file
}
load_stage

# Drop the placement bands. DEF can only call them fences, which readers take as
# exclusive, and then flag the other cells placed inside them.
set db_block [ord::get_db_block]
foreach group [$db_block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$db_block getRegions] {
    odb::dbRegion_destroy $region
}

# Write the layout before extraction, which drops the router's patches
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

# Time both modes on extracted wires, at the corners that sign-off reads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_SS -mode func -liberty $liberty
define_scene func_TT -mode func -liberty $typical_liberty
define_scene func_FF -mode func -liberty $fast_liberty
define_scene shift_SS -mode shift -liberty $liberty
define_scene shift_FF -mode shift -liberty $fast_liberty
read_spef $build/6_final.spef

# Read the constraints again, so that the port budgets count from the mean arrival
# on the extracted wires
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)

foreach scene {func_SS func_TT func_FF shift_SS shift_FF} {
    report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -digits 1 > $reports/6_final_$scene.rpt
    report_checks -scenes $scene -path_delay min_max -group_path_count 5 -digits 1 >> $reports/6_final_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 >> $reports/6_final_$scene.rpt
}
report_stage 6_final

# Static drop at the typical corner with the top feeding the M6 pins, under
# default switching activity
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_TT -source_type STRAPS -voltage_file $reports/6_final_$net.csv
}
