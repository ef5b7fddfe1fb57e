# Run-progress ECO: detailed route of the touched nets

source flow/common/setup.tcl
read_level_liberty $corner
load_stage
source flow/abacus_lbm_progress/eco_common.tcl
load_new_names

# Route the nets whose wires the placement stage took up, on the base's layers
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_5_eco_route_drc.rpt -verbose 1
route_until_clean $reports/5_5_eco_route_drc.rpt
check_antennas -report_file $reports/5_5_eco_antenna.rpt

save_stage 5_5_eco_route
