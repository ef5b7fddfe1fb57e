# Collide tile clock tree

# Estimate and route the tree on M4 to M6, whose wires have a third of the
# resistance that the kit's clock estimate assumes
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6

# Build from the south clock pin in LVT buffers. Bound the skew well inside the
# 47 ps by which a port register may stand off the mean arrival, and aim the slew
# at 50 ps at SS, which leaves the typical corner far below its 60 ps.
foreach hook $::env(FLOW_HOOKS) {
    source $hook
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}[clock_tree_bounds 30 50]
