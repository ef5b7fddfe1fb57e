# Floorplan

source flow/common/setup.tcl

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

read_verilog $::env(FLOW_INPUT)
link_design $block
read_sdc $::env(FLOW_SDC)
set_wire_parasitics

# Die, taps, grid and pins of the level
source flow/$block/floorplan.tcl

source flow/common/scan_swap.tcl
report_stage 2_floorplan
save_stage 2_floorplan
write_def $build/2_floorplan.def
