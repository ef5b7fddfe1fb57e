# Global placement

source flow/common/setup.tcl
load_stage

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
