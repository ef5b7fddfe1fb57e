# Run-progress ECO logic

# Clocks, in ps. The new core paths run up to 400 um across the top, between
# the writer and the run control, so synthesis builds them for 400 of the 943
# ps: at 600 it made the row count's incrementer a ripple of 14 gates, which
# missed by 7.5 ps on the routed top.
create_clock -name core_clk -period 400 [get_ports core_clock]
# The fabric paths are built for 1,000 of the 2,500 ps, so that the new gates
# ahead of the bus registers and the decode of the bus's inputs stay shallow.
create_clock -name fabric_clk -period 1000 [get_ports fabric_clock]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# Taps of the routed top's registers arrive late in the cycle. The write
# stream's ready comes from its port with the port budget and the tree's
# latency spent, so it must reach the row count through the last gate only.
set_input_delay -clock core_clk 250 [get_ports m_axis_tready]
set_input_delay -clock core_clk 100 [get_ports {core_reset m_axis_tvalid_n m_axis_tlast_n rows_last_n* state_n* copy_load run_strips_n* frame_error_n busy_n}]
set_input_delay -clock fabric_clk 400 [get_ports {fabric_reset bus_reset_n ahb_* phase_* control_enable_n ready_sync_n start_pending_n}]
set_input_delay -clock fabric_clk 800 [get_ports {readyout_d_base resp_d_base rdata_d_base*}]
set_output_delay -clock fabric_clk 100 [get_ports {readyout_d resp_d rdata_d*}]
