# Run-progress ECO logic

# Clocks, in ps. The new core paths run up to 300 um across the top, from the
# writer to the run control, so synthesis builds them for 600 of the 943 ps.
create_clock -name core_clk -period 600 [get_ports core_clock]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clock]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# Taps of the routed top's registers arrive late in the cycle. The write
# stream's ready comes from its port with the port budget and the tree's
# latency spent, so it must reach the row count through the last gate only.
set_input_delay -clock core_clk 450 [get_ports m_axis_tready]
set_input_delay -clock core_clk 200 [get_ports {core_reset m_axis_tvalid_n m_axis_tlast_n rows_last_n* state_n* copy_load run_strips_n* frame_error_n busy_n}]
set_input_delay -clock fabric_clk 1000 [get_ports {fabric_reset bus_reset_n ahb_* phase_* control_enable_n ready_sync_n pending_d rdata_d_base*}]
set_output_delay -clock fabric_clk 1000 [get_ports {phase_refused_d rdata_d*}]
