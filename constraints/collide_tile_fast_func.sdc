# Collide tile, 1.2 GHz grade, functional mode

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Clock-path transition
# 10% of the core period, in every mode, at every pin of the trees.
set_max_transition -clock_path 83 [all_clocks]

# Scan shift is off in functional mode; the shift mode times the chains and the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period 833

# Neighbouring tiles: outputs hold 30 ps past the edge, and inputs may change 20 ps
# after it, which leaves 10 ps of clock skew between neighbours.
set neighbour_hold 30
set neighbour_earliest 20

# Site stream from the west, to the east
set stream_in [get_ports {site_in_valid site_in_data[*] site_in_mark[*]}]
set stream_out [get_ports {site_out_valid site_out_data[*] site_out_mark[*]}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $stream_in
set_input_delay {*}$outside -min $neighbour_earliest $stream_in
set_output_delay {*}$outside -max [expr {0.55 * $period}] $stream_out
set_output_delay {*}$outside -min [expr {-$neighbour_hold}] $stream_out

# Pass-through bus; it also crosses the margins of the feeder and the writer
set bus_in [get_ports {result_bus_in[*]}]
set bus_out [get_ports {result_bus_out[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $bus_in
set_input_delay {*}$outside -min $neighbour_earliest $bus_in
set_output_delay {*}$outside -max [expr {0.60 * $period}] $bus_out
set_output_delay {*}$outside -min [expr {-$neighbour_hold}] $bus_out

# Row-buffer macros, clocked 50 ps ahead of the tile's registers. Read data comes
# 218 ps after the macro's clock in its typical-only view, derated by 10% either way,
# and crosses about 20 ps of wire; up to 30 ps of the macros' clock skew counts for hold.
set macro_advance 50
set macro_read 218
set macro_wire 20
set read_data [get_ports {rowbuf_read_data[*]}]
set_input_delay {*}$outside -max [expr {1.1 * $macro_read - $macro_advance + $macro_wire}] $read_data
set_input_delay {*}$outside -min [expr {0.9 * $macro_read - $macro_advance - 30}] $read_data

# Macro inputs need 50 ps of setup and 50 ps of hold at the early macro clock
set macro_inputs [get_ports {rowbuf_read_enable[*] rowbuf_read_address[*] rowbuf_write_enable[*] rowbuf_write_address[*] rowbuf_write_data[*]}]
set_output_delay {*}$outside -max [expr {50 + $macro_advance + $macro_wire}] $macro_inputs
set_output_delay {*}$outside -min [expr {-(50 - $macro_advance)}] $macro_inputs

# Configuration and reset come from the top's registers
set top_registers [get_ports {cfg_omega[*] cfg_rho_in[*] cfg_ux_in[*] cfg_uy_in[*] core_rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $top_registers
set_input_delay {*}$outside -min $neighbour_earliest $top_registers

# Scan inputs reach only scan flops' SI pins, which no flop samples while scan_en is
# low; half a period keeps them constrained. Scan outputs reach only the next tile's
# scan inputs, so little outside needs time from them here. They get 20% of the
# period, because an output budget must stay above zero. Shift mode times the chains.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min $neighbour_earliest $scan_inputs
set_output_delay {*}$outside -max [expr {0.20 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [expr {-$neighbour_hold}] [get_ports {scan_out[*]}]
