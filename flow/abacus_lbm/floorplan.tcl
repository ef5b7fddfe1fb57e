# Abacus-LBM top floorplan

source flow/common/setup.tcl
read_kit_lefs
read_level_lefs
read_level_liberty $corner

read_verilog $::env(FLOW_INPUT)
link_design $block
read_sdc $::env(FLOW_SDC)
set_wire_parasitics

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc covered_area {boxes} {
    set edges {}
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set length 0.0
        set top -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $top} continue
            set length [expr {$length + $y1 - max($y0, $top)}]
            set top $y1
        }
        set area [expr {$area + ($right - $left) * $length}]
    }
    return $area
}

# Find the tiles and put them in cascade order
set tiles {}
set macros {}
foreach inst [$db_block getInsts] {
    switch [[$inst getMaster] getName] {
        collide_tile { lappend tiles $inst }
        fakeregfile_128x64 { lappend macros $inst }
    }
}
puts "Tiles: [llength $tiles], row-buffer macros: [llength $macros]"

proc driver_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

set upstream {}
foreach tile $tiles {
    dict set upstream [$tile getName] [driver_of $tile site_in_valid]
}
set cascade {}
foreach tile $tiles {
    if {[lsearch -exact $tiles [dict get $upstream [$tile getName]]] < 0} { lappend cascade $tile }
}
if {[llength $cascade] != 1} { error "expected one tile fed from outside the cascade, found [llength $cascade]" }
while {[llength $cascade] < [llength $tiles]} {
    set last [lindex $cascade end]
    set next ""
    foreach tile $tiles {
        if {[dict get $upstream [$tile getName]] eq $last} { set next $tile }
    }
    if {$next eq ""} { error "the cascade breaks after [$last getName]" }
    lappend cascade $next
}
foreach tile $cascade { puts "  cascade [lsearch $cascade $tile]: [$tile getName]" }

# Give each macro to its tile by the write data it takes, or to the writer
set writer_macros {}
foreach macro $macros {
    set source [driver_of $macro {wdata_in[0]}]
    set index [lsearch -exact $cascade $source]
    if {$index < 0} {
        lappend writer_macros $macro
        continue
    }
    set bit -1
    foreach iterm [[[$macro findITerm {wdata_in[0]}] getNet] getITerms] {
        if {[$iterm getInst] eq $source} {
            regexp {^rowbuf_write_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit
        }
    }
    if {$bit < 0} {
        lappend writer_macros $macro
    } else {
        dict set rowbuf $index [expr {$bit / 64}] $macro
    }
}
set writer_macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $writer_macros]
puts "Writer macros: [llength $writer_macros]"
foreach index [dict keys $rowbuf] {
    if {[dict size [dict get $rowbuf $index]] != 3} { error "tile $index has [dict size [dict get $rowbuf $index]] row-buffer macros" }
}

# Sizes of the objects
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set row_height 0.27
set site_width 0.054

# Placement grids, so that the tiles' pins fall on the top's tracks
set tile_layers {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] { dict set tile_layers [[$geometry getTechLayer] getName] 1 }
    }
}
set x_step_nm [expr {round($site_width * 1000)}]
set y_step_nm [expr {round($row_height * 1000)}]
foreach name [dict keys $tile_layers] {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set y_step_nm [expr {$y_step_nm * $pitch / [gcd $y_step_nm $pitch]}]
    } else {
        set x_step_nm [expr {$x_step_nm * $pitch / [gcd $x_step_nm $pitch]}]
    }
}
set x_grid [expr {$x_step_nm / 1000.0}]
set y_grid [expr {$y_step_nm / 1000.0}]
puts [format "Tile %.2f x %.2f um, pins on %s, placed on a %.3f x %.3f um grid" \
    $tile_width $tile_height [lsort [dict keys $tile_layers]] $x_grid $y_grid]

# Halos and channels: the tile pitch stays on the grid
set tile_pitch [snap_up [expr {$tile_width + $channel_least}] $x_grid]
set channel [expr {$tile_pitch - $tile_width}]
set halo [expr {$channel / 2}]
set strip [snap_up $strip_height $y_grid]
puts [format "Channel %.3f um, halo %.3f um, south strip %.2f um" $channel $halo $strip]

# Heights: south strip, tiles, then the macro row along the north edge. A
# few rows between the halos take the ties and buffers of the macros' pins.
set tile_y $strip
set tile_top [expr {$tile_y + $tile_height}]
set band_bottom [expr {[snap_up [expr {$tile_top + $halo}] $row_height] + $pin_rows * $row_height + $halo}]

# Stand the macros upright on the M4 grid: their pins, on the long west edge,
# are entered along M4, so each pin's centre must lie on an M4 track
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [microns [$m4 getPitch]]
set pin_shape [lindex [[lindex [[$macro_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_y [microns [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]]
set macro_y [expr {ceil(($band_bottom + $pin_y - $m4_track_offset) / $m4_pitch - 1e-9) * $m4_pitch + $m4_track_offset - $pin_y}]
set die_height [snap_up [expr {$macro_y + $macro_height}] $row_height]

# Centre of each macro's pins on the tile's north edge, from the tile's west edge
proc pin_centre {master macro} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![regexp {^rowbuf_(\w+)\[(\d+)\]$} [$mterm getName] -> kind bit]} continue
        set width [expr {[string match *enable $kind] ? 1 : ([string match *address $kind] ? 7 : 64)}]
        if {$bit / $width != $macro} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    if {!$count} { error "the tile has no pins for row-buffer macro $macro" }
    microns [expr {$sum / $count}]
}
set centres {}
foreach k {0 1 2} { lappend centres [list $k [pin_centre $tile_master $k]] }
set centres [lsort -real -index 1 $centres]
puts [format "Macro pins on the tile's north edge centred at %s um" \
    [join [lmap entry [lsort -index 0 $centres] { format %.1f [lindex $entry 1] }] ", "]]

# Macro places above a tile at x, as {macro x orientation}. Over an ordinary
# tile each macro stands with its pin edge (west, R0) above the centre of its
# pins on the tile, so that half of its wires rise beside it and half over its
# body. Over the last tile the tile's own three stand packed in the west half,
# in the order of their pins, and the writer's three in the east half, mirrored
# so that their pin edges face the writer east of them. Each pin edge keeps a
# channel beyond the halos for the wires' last turns onto M4.
set macro_pitch [expr {$macro_width + 2 * $halo + $pin_channel}]
set writer_first [expr {[llength $cascade] - 1}]
proc macro_places {index x} {
    global centres macro_pitch macro_width halo pin_channel tile_width writer_first
    set places {}
    if {$index < $writer_first} {
        foreach entry $centres {
            lassign $entry k centre
            lappend places $k [expr {$x + $centre}] R0
        }
        return $places
    }
    set left [expr {$x + $halo + $pin_channel}]
    foreach entry $centres {
        lappend places [lindex $entry 0] $left R0
        set left [expr {$left + $macro_pitch}]
    }
    set right [expr {$x + $tile_width - $halo - $pin_channel - $macro_width}]
    foreach k {2 1 0} {
        lappend places writer$k [expr {$right - (2 - $k) * $macro_pitch}] MY
    }
    return $places
}

# Put each macro's pins midway between M5 tracks, so that no M5 wire can
# drop a via onto them: x is the pin edge for R0 and the far edge for MY, and
# the result the macro's west edge
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [microns [$m5 getPitch]]
set pin_x [microns [expr {([$pin_shape xMin] + [$pin_shape xMax]) / 2}]]
proc macro_x {x orientation} {
    global m5_pitch m5_track_offset pin_x macro_width
    set pin [expr {$orientation eq "MY" ? $macro_width - $pin_x : $pin_x}]
    set between [expr {$m5_track_offset + $m5_pitch / 2}]
    expr {round(($x + $pin - $between) / $m5_pitch) * $m5_pitch + $between - $pin}
}

# Blocked boxes for a given west margin, to derive the free area
proc blocked_boxes {west} {
    global tile_width tile_height tile_pitch tile_y halo macro_width macro_height macro_y die_height cascade
    set boxes {}
    for {set i 0} {$i < [llength $cascade]} {incr i} {
        set x [expr {$west + $i * $tile_pitch}]
        lappend boxes [list [expr {$x - $halo}] [expr {$tile_y - $halo}] \
            [expr {$x + $tile_width + $halo}] [expr {$tile_y + $tile_height + $halo}]]
        foreach {macro mx orientation} [macro_places $i $x] {
            set mx [macro_x $mx $orientation]
            lappend boxes [list [expr {$mx - $halo}] [expr {$macro_y - $halo}] \
                [expr {$mx + $macro_width + $halo}] $die_height]
        }
    }
    return $boxes
}

# Outline. The margins carry the streams between the south pins and the
# feeder and writer on M5 and M7, with a share of their tracks: the west margin
# the feeder's site stream down to the first tile, the east margin the last
# tile's site stream and the write stream up into the writer. The feeder's
# logic fits the pockets above the first tiles, so the west margin stays at
# its least. The writer's macros fill the band above the last tile, so the
# east margin also takes the writer's logic at the target density.
set own_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of a unit: its registers and the logic in front of them
proc unit_area {pattern} {
    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend registers $cell }
    }
    set cells [concat $registers [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] \
        -only_cells -flat -trace_arcs timing]]
    set area 0.0
    set seen {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set master [$inst getMaster]
        dict set seen [$inst getName] 1
        set twin [scan_twin $master]
        if {$twin ne ""} { set master $twin }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
set west_area [unit_area $west_logic]
set east_area [unit_area $east_logic]
set free_target [expr {$own_area / $utilization}]
set east_target [expr {$east_area / $utilization}]

set tracks_per_um 0.0
foreach name {M5 M7} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [[[ord::get_db_tech] findLayer $name] getPitch]]}]
}
proc port_count {pattern} {
    llength [get_ports $pattern]
}
set stream_pins 0
foreach mterm [$tile_master getMTerms] {
    if {[string match site_in_* [$mterm getName]]} { incr stream_pins }
}
set write_pins [expr {[port_count m_axis_*]}]
set west_least [expr {$halo + max($stream_pins / ($tracks_per_um * $route_share), $west_column_least)}]
set east_wires [expr {$stream_pins + $write_pins}]
set east_least [expr {$halo + $east_wires / ($tracks_per_um * $route_share)}]
puts [format "Margins at least %.2f um west and %.2f um east: %d and %d stream wires on %.1f tracks a micron" \
    $west_least $east_least $stream_pins $east_wires $tracks_per_um]
set tiles_width [expr {[llength $cascade] * $tile_pitch - $channel}]
set west [snap_up $west_least $x_grid]
set east [expr {max($east_least, $halo + $east_target / $die_height)}]
set die_width [snap_up [expr {$west + $tiles_width + $east}] $x_grid]
set east [expr {$die_width - $west - $tiles_width}]

# Free area of the die between x0 and x1
proc free_between {west x0 x1} {
    global die_height
    set boxes {}
    foreach box [blocked_boxes $west] {
        lassign $box bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $x0)}]
        set bx1 [expr {min($bx1, $x1)}]
        if {$bx1 > $bx0} { lappend boxes [list $bx0 [expr {max($by0, 0)}] $bx1 $by1] }
    }
    expr {($x1 - $x0) * $die_height - [covered_area $boxes]}
}
set free_area [free_between $west 0 $die_width]
set band_boxes {}
foreach box [blocked_boxes $west] {
    lassign $box bx0 by0 bx1 by1
    if {$by0 > $tile_top} { lappend band_boxes [list [expr {max($bx0, $west)}] $by0 [expr {min($bx1, $west + $tiles_width)}] $by1] }
}
set band_free [expr {$tiles_width * ($die_height - $tile_top - $halo) - [covered_area $band_boxes]}]
puts [format "Own cells %.0f um2 with scan flops, %.0f of them the feeder's and %.0f the writer's" $own_area $west_area $east_area]
puts [format "At %.0f%% they need %.0f um2 free" [expr {100 * $utilization}] $free_target]
puts [format "Die %.3f x %.3f um, west margin %.3f um, east margin %.3f um, band from %.3f um" \
    $die_width $die_height $west $east $macro_y]
puts [format "Free area %.0f um2, %.0f of it in the band beside the macros, utilization %.1f%%" \
    $free_area $band_free [expr {100 * $own_area / $free_area}]]

# Size the M8 and M9 mesh from the measured power, on this outline
set estimate [exec python3 flow/abacus_lbm/mesh_estimate.py \
    --tile $reports/power_collide_tile.txt --top $reports/power_abacus_lbm.txt --measured-mw $measured_power_mw \
    --least-metal-pct $least_metal_pct \
    --width $die_width --height $die_height --budget-pct $mesh_budget_pct --feed-pitch $feed_pitch \
    --tcl $build/mesh.tcl --sources $reports/power_sources.toml]
puts $estimate
set out [open $reports/mesh_estimate.txt w]
puts $out $estimate
close $out
source $build/mesh.tcl

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl
set m4_grid [lindex [[$db_block findTrackGrid $m4] getGridY] 0]
if {$m4_grid != round($m4_track_offset * $dbu)} { error "M4 tracks start at [microns $m4_grid] um, not $m4_track_offset" }

# Place the tiles west to east
for {set i 0} {$i < [llength $cascade]} {incr i} {
    set tile [lindex $cascade $i]
    place_inst -name [$tile getName] -location [list [expr {$west + $i * $tile_pitch}] $tile_y] \
        -orientation R0 -status FIRM
}

# Place each tile's macros above it and the writer's above the last tile
for {set i 0} {$i < [llength $cascade]} {incr i} {
    foreach {k mx orientation} [macro_places $i [expr {$west + $i * $tile_pitch}]] {
        if {[string match writer* $k]} {
            set macro [lindex $writer_macros [string range $k 6 end]]
        } else {
            set macro [dict get $rowbuf $i $k]
        }
        set mx [macro_x $mx $orientation]
        place_inst -name [$macro getName] -location [list $mx $macro_y] -orientation $orientation -status FIRM
        puts [format "  macro %-40s %s at %.3f %.3f" [$macro getName] $orientation $mx $macro_y]
    }
}

# Keep cells off the blocks' edges
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $tiles $macros] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Keep M5 off each macro's pin edge. The pins end 24 nm short of the macros'
# own M4 rails, so a via dropped onto a pin from M5 overhangs into them; with
# M5 barred there, every pin is entered along M4 from outside the macro.
set pin_keepout [expr {round(0.15 * $dbu)}]
set pin_inside [expr {round(0.1 * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $pin_inside}]
        set x1 [expr {[$box xMax] + $pin_keepout}]
    } else {
        set x0 [expr {[$box xMin] - $pin_keepout}]
        set x1 [expr {[$box xMin] + $pin_inside}]
    }
    odb::dbObstruction_create $db_block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Take out the bottom and top rows: their outer rails lie on the die's edges.
# No via reached the bottom row's ground rail, and its cells at the die's
# corners dropped 34 mV; the top row's vias would stand past the die.
set die_top [[$db_block getDieArea] yMax]
foreach row [$db_block getRows] {
    if {[[$row getBBox] yMin] == 0 || [[$row getBBox] yMax] == $die_top} { odb::dbRow_destroy $row }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $halo -halo_width_y $halo
set row_area 0.0
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "Rows after cutting: %.0f um2" $row_area]

# South pins: read stream under the west end, AHB-Lite in the middle, write
# stream under the east end, and clock, resets and scan about the die's centre
proc place_row {names x0 x1 layer edge} {
    global die_height
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [[[ord::get_db_block] findTrackGrid $tech_layer] getGridX]
    set pitch [microns [$tech_layer getPitch]]
    set offset [microns [lindex $tracks 0]]
    set step [expr {($x1 - $x0) / max([llength $names], 1)}]
    foreach name $names {
        set x [expr {round(($x0 + $step / 2 - $offset) / $pitch) * $pitch + $offset}]
        set y [expr {$edge eq "south" ? 0 : $die_height}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x0 [expr {$x0 + $step}]
    }
}

proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set tile_first_x $west
set tile_last_x [expr {$west + ([llength $cascade] - 1) * $tile_pitch}]
set centre [expr {$die_width / 2}]
# The streams' pins stand close together at the ends, below the feeder's and the
# writer's columns, where their registers are: each pin further in costs a track
# along the strip.
set read_stream [concat [ports s_axis_tdata*] [ports {s_axis_tvalid s_axis_tlast s_axis_tready}]]
place_row $read_stream 1.0 [expr {1.0 + [llength $read_stream] * $stream_pin_pitch}] $stream_pin_layer south
set write_stream [concat [ports {m_axis_tdata*}] [ports {m_axis_tkeep*}] [ports {m_axis_tvalid m_axis_tready m_axis_tlast}]]
set write_start [expr {$die_width - 1.0 - [llength $write_stream] * $stream_pin_pitch}]
place_row $write_stream $write_start [expr {$die_width - 1.0}] $stream_pin_layer south
set ahb [concat [ports {ahb_sel ahb_write ahb_trans* ahb_size* ahb_ready ahb_readyout ahb_resp}] \
    [ports {ahb_addr*}] [ports {ahb_wdata*}] [ports {ahb_rdata*}]]
set test_west [concat [ports {scan_in*}] [ports {fabric_clk fabric_rst_n}]]
set test_east [concat [ports {core_rst_n scan_en}] [ports {scan_out*}]]
set test_west_x [expr {$centre - 0.5 - [llength $test_west] * $control_pin_pitch}]
set ahb_west [expr {$test_west_x - [llength $ahb] * $control_pin_pitch}]
place_row $ahb $ahb_west $test_west_x $stream_pin_layer south
place_row $test_west $test_west_x [expr {$centre - 0.5}] $stream_pin_layer south
place_row {core_clk} [expr {$centre - 0.5}] [expr {$centre + 0.5}] $stream_pin_layer south
place_row $test_east [expr {$centre + 0.5}] [expr {$centre + 0.5 + [llength $test_east] * $control_pin_pitch}] \
    $stream_pin_layer south

# Bus pins at the first and last tiles' pin heights
proc place_beside {tile tile_pin port edge} {
    global dbu die_width
    set iterm [$tile findITerm $tile_pin]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set geometry [lindex [$mpin getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

set first [lindex $cascade 0]
set last [lindex $cascade end]
foreach port [ports {result_bus_in*}] {
    regexp {\[(\d+)\]} $port -> bit
    place_beside $first "result_bus_in\[$bit\]" $port west
}
foreach port [ports {result_bus_out*}] {
    regexp {\[(\d+)\]} $port -> bit
    place_beside $last "result_bus_out\[$bit\]" $port east
}

# Keep the strip for the wires to the tiles' south edges, the clock trunk and
# the buffers of the pins: a soft blockage between the margins keeps global
# placement's logic, which would crowd its horizontal tracks, out of it. Every
# port is registered in the band or the margins, so nothing needs the strip.
create_blockage -region [list $west 0 [expr {$west + $tiles_width}] [expr {$tile_y - $halo}]] -soft

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay the M8 straps midway between the tiles' M6 strap pairs, so that they can
# run on across the tiles clear of the tiles' M6 to M9 via stacks, a rail at
# every second gap
set m6_centres {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} { lappend m6_centres [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
}
set m6_centres [lsort -integer $m6_centres]
set m6_pitch [microns [expr {[lindex $m6_centres 1] - [lindex $m6_centres 0]}]]
set m8_pitch [expr {2 * $m6_pitch}]
set m8_first [expr {$tile_y + [microns [lindex $m6_centres 0]] + $m6_pitch / 2}]
set m8_offset [expr {fmod($m8_first, $m8_pitch)}]
puts [format "M8 straps every %.2f um a rail from %.3f um, between the tiles' M6 pairs" $m8_pitch $m8_offset]

# Make the M8 straps as wide as the gaps allow, at most 2 um, since each rail
# now has one every 8.64 um, and the row buffers draw their current through them
set m8_width [expr {min(2.0, $m6_pitch - 2 * $mesh_clearance)}]

# Grid for the top's own rows: rails, M5 straps, and the M8 and M9 mesh over
# the whole die. The rows take no M6 straps, which would run into the tiles' M6
# pins; their M5 straps join M8 directly. Every connection above M5 spaces its
# cuts wider than pdngen's default arrays in both directions, whose V6 and V8
# cuts stand too close for the deck, and the M5 to M8 stacks stay five cuts
# tall, since their M6 pads may be no taller than 640 nm.
define_pdn_grid -name core -voltage_domains Core -pins $power_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 5 -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# Tiles: their M6 straps join the M9 straps that cross them. The via stacks
# stay two cuts wide, where a stack as wide as the strap would block the M7
# tracks under it, the top's only layer across a tile. Their V6 cuts, 288 nm
# long on the tiles' wide straps, stand 340 nm apart along the strap, since
# the deck wants 45 nm between them. The macro grids'
# halos stop a row short of the placement halo, so that the straps reach the
# rails of the first row beside a block.
set grid_halo [expr {$halo - $row_height}]
define_pdn_grid -macro -cells collide_tile -name tile -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid tile -layers {M6 M9} -max_columns 2 -cut_pitch [list $wide_cut_pitch $stack_cut_pitch]

# Row buffers: their M4 rails run along M4, so M5 straps over each macro
# cross them and join the M8 straps above by stacks five cuts tall, which
# leave M6 free over the macros for the wires to their pins. One pair stands
# on the macro's centre line, where its supply current is taken, and a pair
# every 1.08 um: at 2.16 um the stacks alone left 8.2 mV of VSS drop at the
# macros with the mesh taken as ideal, and 4.9 mV at 1.08 um.
set rowbuf_pitch [expr {$strap_pitch_m5 / 2}]
set rowbuf_offset [expr {$macro_width / 2 - 0.096 - 3 * $rowbuf_pitch}]
define_pdn_grid -macro -cells fakeregfile_128x64 -name rowbuf -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid rowbuf -layer M5 -width 0.12 -spacing 0.072 -pitch $rowbuf_pitch -offset $rowbuf_offset
add_pdn_connect -grid rowbuf -layers {M4 M5}
add_pdn_connect -grid rowbuf -layers {M5 M8} -max_rows 5 -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
pdngen

# Move apart the two straps that pdngen adds in the strip, where the core
# grid's M8 straps stop at the tiles: it lays them 60 nm apart, under the
# spacing of wide M8. Each moves 0.4 um away from the other with its vias and
# their fill, which stay on the M5 and M9 straps that they join.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set die_box [$db_block getDieArea]
set m8_dbu [expr {round($m8_width * $dbu)}]
set strip_top [expr {round(($tile_y - $halo) * $dbu)}]
set channel_shift [expr {round(0.4 * $dbu)}]
foreach name {VDD VSS} sign {-1 1} {
    set net [$db_block findNet $name]
    set moved 0
    foreach swire [$net getSWires] {
        set strip_wires {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box yMax] > $strip_top} continue
            if {[$box yMax] - [$box yMin] == $m8_dbu} continue
            lappend strip_wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ni {M5 M6 M7 M8}} continue
            } elseif {[[$box getTechLayer] getName] ni {M6 M7 M8}} {
                continue
            }
            foreach wire $strip_wires {
                lassign $wire x0 y0 x1 y1
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                set dy [expr {$sign * $channel_shift}]
                if {[$box isVia]} {
                    odb::dbSBox_create $swire $via $x [expr {$y + $dy}] [$box getWireShapeType]
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
                        [$box xMax] [expr {[$box yMax] + $dy}] [$box getWireShapeType]
                }
                odb::dbSBox_destroy $box
                incr moved
                break
            }
        }
    }
    puts "Strip straps of $name moved apart with their vias: $moved shapes"
}

# Draw the M8 straps on across the tiles, where the core grid stops at the
# tiles' grids, and join them to the M9 straps of their rail. Without them M8
# carried current east and west only in the strip and the macro rows, and
# sign-off's static drop reached 5.5%. Where pdngen left a partial via at a
# crossing, at the edge of a block's grid, a whole one replaces it, since two
# overlapping arrays make cuts that touch.
set mesh_dbu [expr {round($mesh_width * $dbu)}]
set crossing_via NULL
foreach via [$db_block getVias] {
    if {[string match "via8_9_${mesh_dbu}_${m8_dbu}_*" [$via getName]]} { set crossing_via $via }
}
if {$crossing_via eq "NULL"} { error "pdngen made no M8 to M9 via for a whole crossing" }
foreach name {VDD VSS} {
    set net [$db_block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set rows {}
    set columns {}
    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [string match via8_9_* [$via getName]]} { lappend vias $box }
            } elseif {[$box getTechLayer] eq $m8 && [$box yMax] - [$box yMin] == $m8_dbu} {
                lappend rows $y
            } elseif {[$box getTechLayer] eq $m9 && [$box xMax] - [$box xMin] == $mesh_dbu} {
                lappend columns $x
            }
        }
    }
    set rows [lsort -integer -unique $rows]
    set columns [lsort -integer -unique $columns]
    set added 0
    set replaced 0
    foreach y $rows {
        odb::dbSBox_create $swire $m8 [$die_box xMin] [expr {$y - $m8_dbu / 2}] [$die_box xMax] [expr {$y + $m8_dbu / 2}] STRIPE
        foreach x $columns {
            set whole 0
            set partial {}
            foreach via $vias {
                if {[$via xMax] <= $x - $mesh_dbu / 2 || [$via xMin] >= $x + $mesh_dbu / 2} continue
                if {[$via yMax] <= $y - $m8_dbu / 2 || [$via yMin] >= $y + $m8_dbu / 2} continue
                if {[$via getBlockVia] eq $crossing_via} {
                    set whole 1
                } else {
                    lappend partial $via
                }
            }
            if {$whole} continue
            foreach via $partial {
                set vias [lsearch -all -inline -not -exact $vias $via]
                odb::dbSBox_destroy $via
                incr replaced
            }
            odb::dbSBox_create $swire $crossing_via $x $y STRIPE
            incr added
        }
    }
    puts "Mesh: [llength $rows] M8 straps of $name across the die, $added new vias to M9, $replaced partial ones replaced"
}

# Clip the supply wires to the die: straps run a few nanometres past its
# edges, which would put metal outside the block's abstract
set clipped 0
set outside_vias 0
foreach name {VDD VSS} {
    foreach swire [[$db_block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set x0 [expr {max([$box xMin], [$die_box xMin])}]
            set y0 [expr {max([$box yMin], [$die_box yMin])}]
            set x1 [expr {min([$box xMax], [$die_box xMax])}]
            set y1 [expr {min([$box yMax], [$die_box yMax])}]
            if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
            if {[$box isVia]} {
                incr outside_vias
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr clipped
        }
    }
}
puts "Supply wires clipped to the die: $clipped"
if {$outside_vias} { error "$outside_vias supply vias reach past the die" }

# Make the supply pins again, one on each M9 strap: the grid's pins also take
# the rails and M8 straps where they reach the die's edge
set pin_layer [[ord::get_db_tech] findLayer $power_pin_layer]
foreach name {VDD VSS} {
    set net [$db_block findNet $name]
    set term [lindex [$net getBTerms] 0]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    puts "Supply pins of $name: $count on $power_pin_layer"
}

# Spare clusters of core_clk along the band over the tiles, a quarter of the
# way up, where the pockets' registers gather, and down both margins; those of
# fabric_clk over the AHB-Lite pins, in the band and in the strip under the
# read data pins, whose upper registers stand at their pins
source flow/common/spare_cells.tcl
proc port_span {pattern} {
    set xs {}
    foreach port [get_ports $pattern] {
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set core_net [[$db_block findBTerm core_clk] getNet]
set fabric_net [[$db_block findBTerm fabric_clk] getNet]
set band_y [expr {$tile_top + $halo + ($die_height - $tile_top) / 4}]
set spare_places {}
for {set k 0} {$k < $band_spares} {incr k} {
    lappend spare_places [expr {$west + ($k + 0.5) * $tiles_width / $band_spares}] $band_y $core_net
}
foreach fraction {0.25 0.75} {
    lappend spare_places [expr {$west / 2}] [expr {$tile_y + $fraction * $tile_height}] $core_net
}
foreach fraction {0.1667 0.5 0.8333} {
    lappend spare_places [expr {$die_width - $east / 2}] [expr {$fraction * $die_height}] $core_net
}
lassign [port_span ahb_*] ahb_low ahb_high
foreach fraction {0.0 0.5 1.0} {
    lappend spare_places [expr {$ahb_low + $fraction * ($ahb_high - $ahb_low)}] $band_y $fabric_net
}
lassign [port_span ahb_rdata*] rdata_low rdata_high
lappend spare_places [expr {($rdata_low + $rdata_high) / 2}] [expr {$strip / 2}] $fabric_net
set index 0
foreach {x y net} $spare_places {
    spare_cluster $index $x $y $net {}
    incr index
}
spare_finish

# Record the outline's figures for the later stages and checks
set figures [open $reports/floorplan_figures.txt w]
puts $figures [format "die_width_um %.3f\ndie_height_um %.3f\nwest_column_um %.3f\neast_column_um %.3f" \
    $die_width $die_height $west $east]
puts $figures [format "strip_um %.3f\nchannel_um %.3f\nhalo_um %.3f\nown_area_um2 %.1f" $strip $channel $halo $own_area]
puts $figures [format "free_area_um2 %.1f\nrow_area_um2 %.1f\nutilization_target %.3f" $free_area $row_area $utilization]
close $figures

source flow/common/scan_swap.tcl
report_stage 2_floorplan
save_stage 2_floorplan
write_def $build/2_floorplan.def
