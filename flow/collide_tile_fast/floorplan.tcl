# Collide tile floorplan, 1.2 GHz grade

source flow/common/setup.tcl

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

read_verilog $::env(FLOW_INPUT)
link_design $block
read_sdc $::env(FLOW_SDC)
set_wire_parasitics

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read release 1.5's outline and pins from its abstract
# The grade drops into the same slot, so the side no longer follows the netlist.
set release_pins {}
set release_side ""
set lef [open $::env(RELEASE_TILE_LEF)]
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set release_side $width
        if {$width != $height} { error "release tile is not square: $width x $height" }
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
        set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        break
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        if {[dict exists $release_pins $pin]} { error "pin $pin has more than one shape in the release abstract" }
        dict set release_pins $pin [list $pin_layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $lef
if {$release_side eq "" || ![dict size $release_pins]} {
    error "no outline or pins read from $::env(RELEASE_TILE_LEF)"
}

# Cell area that scan will leave, as the release floorplan counts it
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

# Keep release 1.5's side and report what the faster netlist adds
set side $release_side
set core_high [expr {$side - $core_margin}]
set core_area [expr {($side - 2 * $core_margin) ** 2}]
puts [format "floorplan: cell area %.1f um2 with scan, die %.2f um a side from release 1.5, utilization %.1f%%, %+.1f points over %.0f%%" \
    $cell_area $side [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area / $core_area - $utilization)}] [expr {100 * $utilization}]]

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

# Put every pin where release 1.5 has it
set placed 0
foreach term [$db_block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $release_pins $name]} {
        error "port $name has no pin in release 1.5's abstract"
    }
    lassign [dict get $release_pins $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}

# Check each pin against the release shape, to the database unit
set moved 0
foreach term [$db_block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [dict get $release_pins [$term getName]] layer x1 y1 x2 y2
    set box [$term getBBox]
    set want [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
        puts "floorplan: pin [$term getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax], release $want"
        incr moved
    }
}
if {$moved || $placed != [dict size $release_pins]} {
    error "$moved pins off their release place, $placed placed of [dict size $release_pins]"
}
puts "floorplan: $placed pins at release 1.5's places"
save_stage 2_3_pins

set middle [expr {$side / 2}]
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
# Move every spare to its release place, so that the spare map holds for both grades
set release_spares {}
set def [open $::env(RELEASE_TILE_FLOORPLAN)]
while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(spare_\d+_\w+)\s+(\S+)\s+\+\s+(FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
            $line -> name master status x y orient]} {
        dict set release_spares $name [list $master $x $y $orient]
    }
}
close $def
set spare_count 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_\w+$} $name]} continue
    if {![dict exists $release_spares $name]} { error "spare $name is not in release 1.5's floorplan" }
    lassign [dict get $release_spares $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { error "spare $name is [[$inst getMaster] getName], release $master" }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
    $inst setLocation $x $y
    incr spare_count
}
if {$spare_count != [dict size $release_spares]} {
    error "$spare_count spares against [dict size $release_spares] in release 1.5"
}
set spare_clusters [lmap cluster $spare_clusters {
    set first [$db_block findInst spare_[lindex $cluster 0]_inverter_0]
    lassign [$first getLocation] x y
    list [lindex $cluster 0] [lindex $cluster 1] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}]
puts "floorplan: $spare_count spares at release 1.5's places"
spare_finish
save_stage 2_5_spares

source flow/common/scan_swap.tcl
report_stage 2_floorplan
save_stage 2_floorplan
write_def $build/2_floorplan.def
