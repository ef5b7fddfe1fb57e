# Abacus-LBM top, 1.2 GHz grade, functional mode

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path transition
# 10% of the core period, in every mode, at every pin of the trees.
set_max_transition -clock_path 83 [all_clocks]

# Scan shift off
# scan_en is 0 in functional operation; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The row-buffer macros have a typical view only, so they take 10% at every
# corner. Their setup and hold checks both grow, which is the pessimistic side
# for each.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Lattice streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 333 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 333 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Pass-through bus
set_input_delay {*}$core_outside -max 417 [get_ports {result_bus_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {result_bus_in[*]}]
set_output_delay {*}$core_outside -max 417 [get_ports {result_bus_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_bus_out[*]}]

# Scan ports
set_input_delay {*}$core_outside -max 333 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 333 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# Each chain leaves the last tile through a lockup latch that opens on the falling
# edge. Only the tester reads scan_out, in shift mode, whose 10 ns cycle times
# these paths; in functional operation the ports carry no data.
set_false_path -to [get_ports {scan_out[*]}]

# AHB-Lite
# fabric_rst_n is the bus's HRESETn. The bus releases it on fabric_clk and the
# front end takes it without a synchronizer, so it has the budget of the other
# bus inputs.
set ahb_inputs [get_ports {fabric_rst_n ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric_outside -max 1125 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1125 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Core reset
# core_rst_n is asynchronous and enters a two-flop synchronizer, so it carries no
# clock budget: the port takes a delay of 0 on core_clk, and the bound keeps the
# wire to the first stage within half a period. Hold does not apply to an
# asynchronous edge.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 417 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# core_clk and fabric_clk are asynchronous. Every functional path between them
# ends in a two-flop synchronizer, or in the run copy of the configuration, which
# is taken only while its source has been stable for longer than the
# synchronizer's latency; the rest are scan paths, used in shift mode alone. The
# bound of one core period keeps the bits of a crossing bus within one cycle of
# each other, and hold does not apply between unrelated edges.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
