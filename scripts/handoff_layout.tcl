# Hand-off abstract and supply netlist

read_db $::env(FLOW_INPUT)
puts "handoff: read [file tail $::env(FLOW_INPUT)]"

# Block every layer in use, and keep the pins as placed
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).partial
file rename -force $::env(HANDOFF_LEF).partial $::env(HANDOFF_LEF)
puts "handoff: [file tail $::env(HANDOFF_LEF)]"

# Netlist with supply connections, for LVS
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST).partial
file rename -force $::env(HANDOFF_PG_NETLIST).partial $::env(HANDOFF_PG_NETLIST)
puts "handoff: [file tail $::env(HANDOFF_PG_NETLIST)]"
