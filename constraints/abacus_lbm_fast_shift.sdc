# Abacus-LBM top, 1.2 GHz grade, scan shift mode

# Clocks
# Both clock ports carry the tester's one shift clock.
create_clock -name shift_clk -period 10000 [get_ports {core_clk fabric_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path transition
# 10% of the core period, in every mode, at every pin of the trees.
set_max_transition -clock_path 83 [all_clocks]

# Scan shift on
# scan_en is 1 for the whole of the shift mode.
set_case_analysis 1 [get_ports scan_en]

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
set shift_outside [at_mean_arrival shift_clk]
set shift_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready fabric_rst_n ahb_sel
  ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready result_bus_in[*] scan_en scan_in[*]}]
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# Core reset
# core_rst_n is asynchronous and enters a two-flop synchronizer, so it carries no
# clock budget: the port takes a delay of 0, and the bound keeps the wire to its
# first stage within the shift budget of the other ports. Hold does not apply to
# an asynchronous edge. fabric_rst_n is released on the clock like the bus
# inputs and is timed with them.
set_input_delay 0 -clock shift_clk [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
