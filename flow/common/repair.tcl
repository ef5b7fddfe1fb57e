# Repair after placement

source flow/common/setup.tcl
load_stage

estimate_parasitics -placement
repair_design
repair_timing -setup

report_stage 3_3_repair
save_stage 3_3_repair
