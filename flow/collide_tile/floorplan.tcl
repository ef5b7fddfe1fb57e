# Collide tile floorplan

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Size a square die from the cell area that scan will leave: twins of the flops,
# lockup latches and the scan enable tree
set cell_area 0.0
set flops 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set buffers 0
for {set sinks $flops} {$sinks > $scan_enable_fanout} {set sinks $level} {
    set level [expr {($sinks + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    incr buffers $level
}
foreach {name count} [list $lockup_latch $scan_chains $scan_enable_buffer $buffers] {
    set master [[ord::get_db] findMaster $name]
    set cell_area [expr {$cell_area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_side [expr {sqrt($cell_area / $utilization)}]
set side [expr {$side_step * round(($core_side + 2 * $core_margin) / $side_step)}]
set core_high [expr {$side - $core_margin}]
puts [format "floorplan: cell area %.1f um2 with scan, die %.2f um a side, utilization %.1f%%" \
    $cell_area $side [expr {100 * $cell_area / (($side - 2 * $core_margin) ** 2)}]]

initialize_floorplan -site $site -die_area [list 0 0 $side $side] \
    -core_area [list $core_margin $core_margin $core_high $core_high]
source $platform/openRoad/make_tracks.tcl
save_stage 2_1_die

# Place taps at the row ends and across the rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the grid: rails on M1 and M2, straps on M5 and M6, pins on M6 for the top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Put an M5 pair every 1.08 um. The drop sits in the M1 and M2 rails between their
# via stacks, so the stacks must stand close; wider or denser M6 helps little.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
save_stage 2_2_grid

# Positions on the layer's tracks, spread evenly from low to high (um)
proc track_slots {layer count low high} {
    set layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inside {}
    foreach track $tracks {
        if {$track >= $low * $dbu && $track <= $high * $dbu} {
            lappend inside $track
        }
    }
    if {[llength $inside] < $count} {
        error "$count pins need more than the [llength $inside] tracks of [$layer getName] from $low to $high um"
    }
    set slots {}
    for {set i 0} {$i < $count} {incr i} {
        lappend slots [expr {double([lindex $inside [expr {int(($i + 0.5) * [llength $inside] / $count)}]]) / $dbu}]
    }
    return $slots
}

# Bit names of a port, lowest first
proc port_bits {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp {^([^[]+)(\[\d+\])?$} [$term getName] -> base] && $base eq $name} {
            lappend bits [$term getName]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lsort -dictionary $bits]
}

set pin_length 0.24
set west_east_size [list $pin_length 0.024]
set north_south_size [list 0.024 $pin_length]
set middle [expr {$side / 2}]

# West and east: each output at the height of its input, streams low and the bus high
set stream_in [concat [port_bits site_in_valid] [port_bits site_in_mark] [port_bits site_in_data]]
set bus_in [port_bits result_bus_in]
set heights [concat \
    [track_slots $pin_layer_west_east [llength $stream_in] 1.0 [expr {$middle - 1.0}]] \
    [track_slots $pin_layer_west_east [llength $bus_in] [expr {$middle + 1.0}] [expr {$side - 1.0}]]]
foreach input [concat $stream_in $bus_in] y $heights {
    set output [string map {site_in_ site_out_ result_bus_in result_bus_out} $input]
    place_pin -pin_name $input -layer $pin_layer_west_east -location [list 0 $y] \
        -pin_size $west_east_size -force_to_die_boundary
    place_pin -pin_name $output -layer $pin_layer_west_east -location [list $side $y] \
        -pin_size $west_east_size -force_to_die_boundary
}

# North: one group for each row-buffer macro, macro 2 between the other two
set thirds [list 0 1.0 [expr {$side / 3 - 0.5}] 2 [expr {$side / 3 + 0.5}] [expr {2 * $side / 3 - 0.5}] \
    1 [expr {2 * $side / 3 + 0.5}] [expr {$side - 1.0}]]
foreach {macro low high} $thirds {
    set names [list rowbuf_read_enable\[$macro\] rowbuf_write_enable\[$macro\]]
    for {set bit [expr {7 * $macro}]} {$bit < 7 * $macro + 7} {incr bit} {
        lappend names rowbuf_read_address\[$bit\] rowbuf_write_address\[$bit\]
    }
    for {set bit [expr {64 * $macro}]} {$bit < 64 * $macro + 64} {incr bit} {
        lappend names rowbuf_read_data\[$bit\] rowbuf_write_data\[$bit\]
    }
    foreach name $names x [track_slots $pin_layer_north_south [llength $names] $low $high] {
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $side] \
            -pin_size $north_south_size -force_to_die_boundary
    }
}

# South: clock in the middle, configuration to its left, reset and scan to its right
set clock_x [lindex [track_slots $pin_layer_north_south 1 [expr {$middle - 0.05}] [expr {$middle + 0.05}]] 0]
place_pin -pin_name core_clk -layer $pin_layer_north_south -location [list $clock_x 0] \
    -pin_size $north_south_size -force_to_die_boundary
set left [concat [port_bits cfg_omega] [port_bits cfg_rho_in] [port_bits cfg_ux_in] [port_bits cfg_uy_in]]
set right [list core_rst_n scan_en]
foreach chain [lsort -dictionary [port_bits scan_in]] {
    lappend right $chain [string map {scan_in scan_out} $chain]
}
foreach names [list $left $right] low [list 1.0 [expr {$middle + 1.0}]] high [list [expr {$middle - 1.0}] [expr {$side - 1.0}]] {
    foreach name $names x [track_slots $pin_layer_north_south [llength $names] $low $high] {
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x 0] \
            -pin_size $north_south_size -force_to_die_boundary
    }
}
save_stage 2_3_pins

# Keep the bus flops in a band down the middle, over the height of the bus pins, and
# the row-buffer flops along the north edge; placement alone spreads the bus flops
# to either side and pulls some row-buffer flops towards the west stream.
source flow/common/port_flops.tcl
set band_fill 0.5
set rows_low [expr {$middle + 1.0}]
set rows_high [expr {$side - 1.0}]
set bus_flops [port_flops result_bus_*]
set band_width [expr {[cell_area $bus_flops] / ($rows_high - $rows_low) / $band_fill}]
place_in_band bus_band $bus_flops [expr {$middle - $band_width / 2}] $rows_low [expr {$middle + $band_width / 2}] $rows_high

set rowbuf_flops [port_flops rowbuf_*]
set band_height [expr {[cell_area $rowbuf_flops] / ($core_high - $core_margin) / $band_fill}]
place_in_band rowbuf_band $rowbuf_flops $core_margin [expr {$core_high - $band_height}] $core_high $core_high
save_stage 2_4_bands

# Spare clusters on a 4 x 4 grid over the core, each moved off the two bands
# to the nearest free rows. The regions' own boxes stay clear with half a
# micron beside them, so that no band flop is pushed out of its band.
source flow/common/spare_cells.tcl
set avoid {}
foreach region [$db_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend avoid [list [expr {[$box xMin] / double($dbu) - 0.5}] [expr {[$box yMin] / double($dbu) - 0.5}] \
            [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]]
    }
}
set spare_pitch [expr {($core_high - $core_margin) / 4}]
set clock_net [[$db_block findBTerm core_clk] getNet]
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        spare_cluster [expr {4 * $row + $column}] [expr {$core_margin + ($column + 0.5) * $spare_pitch}] \
            [expr {$core_margin + ($row + 0.5) * $spare_pitch}] $clock_net $avoid
    }
}
spare_finish
save_stage 2_5_spares
