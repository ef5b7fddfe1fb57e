# Collide tile, 1.2 GHz grade, scan shift mode

# core_clk carries the shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Clock-path transition
# 10% of the core period, in every mode, at every pin of the trees.
set_max_transition -clock_path 83 [all_clocks]

# Shift mode: scan_en high opens the clock gates and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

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
set period 10000

# Tile-to-tile ports, the scan chains among them, run along the row and the south
# strip; outputs hold 30 ps past the edge and inputs may change 20 ps after it, as in
# functional mode. They get 40% of the shift period outside the tile.
set neighbour_hold 30
set neighbour_earliest 20
set neighbour_in [get_ports {site_in_valid site_in_data[*] site_in_mark[*] result_bus_in[*] cfg_omega[*] cfg_rho_in[*] cfg_ux_in[*] cfg_uy_in[*] core_rst_n scan_en scan_in[*]}]
set neighbour_out [get_ports {site_out_valid site_out_data[*] site_out_mark[*] result_bus_out[*] scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $neighbour_in
set_input_delay {*}$outside -min $neighbour_earliest $neighbour_in
set_output_delay {*}$outside -max [expr {0.40 * $period}] $neighbour_out
set_output_delay {*}$outside -min [expr {-$neighbour_hold}] $neighbour_out

# Row-buffer macros keep their own timing, as in functional mode
set macro_advance 50
set macro_read 218
set macro_wire 20
set read_data [get_ports {rowbuf_read_data[*]}]
set_input_delay {*}$outside -max [expr {1.1 * $macro_read - $macro_advance + $macro_wire}] $read_data
set_input_delay {*}$outside -min [expr {0.9 * $macro_read - $macro_advance - 30}] $read_data
set macro_inputs [get_ports {rowbuf_read_enable[*] rowbuf_read_address[*] rowbuf_write_enable[*] rowbuf_write_address[*] rowbuf_write_data[*]}]
set_output_delay {*}$outside -max [expr {50 + $macro_advance + $macro_wire}] $macro_inputs
set_output_delay {*}$outside -min [expr {-(50 - $macro_advance)}] $macro_inputs
