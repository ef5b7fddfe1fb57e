# Collide tile settings

# Floorplan
set utilization 0.58
set core_margin 0.54
set side_step 0.27
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch_m5 2.16
set strap_pitch_m6 4.32

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_west_east M4
set pin_layer_north_south M5
set power_pin_layer M6

# Placement
set place_density 0.68
set place_seed 1

# Scan
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 20

# Threshold mix
set fast_vt *_ASAP7_75t_SL
