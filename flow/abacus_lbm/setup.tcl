# Abacus-LBM top settings

# Floorplan
set utilization 0.52
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set channel_least 2.0
# The strip at 2.16 um overflowed at placement; the margins' stream wires may
# take 70% of the vertical tracks, and two rows under the band take the ties
# and buffers of the macros' pins (runs/abacus_lbm.rst, arrangements A to C)
set strip_height 4.32
# The west margin also meets the strip under the first tile's configuration
# pins, beside the read stream's pins; at 12 and 14 um that corner left a few
# violations in the route
set west_column_least 16.0
set route_share 0.7
set pin_rows 2
# Spare clusters of core_clk along the band: at 12, every register there
# stood within 25 um of one in release 1.3's placement
set band_spares 12
set west_logic u_feeder.*
set east_logic u_writer.*
# Channel beside each pin edge of the packed macros over the last tile, for
# the wires' turns onto M4; the kit's make_tracks starts M4 at this offset
set pin_channel 1.0
set m4_track_offset 0.012
set m5_track_offset 0.012

# Pins
set stream_pin_layer M5
# Stream pins on every M5 track, so that each stream's pins fit under its
# margin and its wires rise straight into it
set stream_pin_pitch 0.048
set control_pin_pitch 0.768
set power_pin_layer M9

# Grid
set strap_pitch_m5 2.16
set mesh_budget_pct 1.0
# Measured workload power of the first full pass (runs/abacus_lbm.rst), and
# at least 1.14 times that pass's metal on M9
set measured_power_mw 306
set least_metal_pct 42.75
# Bumps of each rail 30 um apart, in four rows: at 40 um the three rows left the
# band's top edge and the writer's corner 14.3 mV (VDD) and 13.2 mV (VSS) down,
# half of it in the mesh (runs/abacus_lbm.rst)
set feed_pitch 30.0
# Least distance from an M8 strap's edge to the centre of the tiles' M6 strap
# pair beside it
set mesh_clearance 0.8
set stack_cut_pitch 0.114
set wide_cut_pitch 0.34

# Layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.70
set place_seed 1

# Scan
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 20

# Threshold mix
set fast_vt *_ASAP7_75t_SL

# Views of the tile and the row-buffer macros. The macros have a typical view
# only, which stands for every corner; read it after the kit, whose first file
# sets the units.
proc read_level_lefs {} {
    read_lef $::platform/lef/fakeregfile_128x64.lef
    read_lef $::env(TILE_VIEWS)/collide_tile.lef
}

proc read_level_liberty {corner} {
    read_liberty $::env(TILE_VIEWS)/collide_tile_[string tolower $corner].lib
    read_liberty $::platform/lib/NLDM/fakeregfile_128x64.lib
}

proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VTS) {
        read_lef $::platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
}
