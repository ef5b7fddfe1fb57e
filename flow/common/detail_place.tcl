# Detailed placement

source flow/common/setup.tcl
load_stage

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place

# Static drop with the top feeding every M6 strap, under default switching activity
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/3_place_$net.csv
}
write_def $build/3_place.def
save_stage 3_place
