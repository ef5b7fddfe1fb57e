# Floorplan check of the placed top

set def $::env(FLOW_DEF)
set platform $::env(PLATFORM_DIR)
set misses 0

proc pass {text} {
    puts "  pass  $text"
}

proc miss {text} {
    puts "  MISS  $text"
    incr ::misses
}

proc note {text} {
    puts "  note  $text"
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        miss $text
    }
}

# Settings of the flow
puts "Flow settings: flow/abacus_lbm/setup.tcl"
source flow/abacus_lbm/setup.tcl
expect {$utilization == 0.52} "utilization target $utilization"
expect {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M7"} "signal routing on $min_routing_layer to $max_routing_layer"
expect {$power_pin_layer eq "M9"} "supply pins on $power_pin_layer"
expect {$channel_least <= 10} "channels of $channel_least um at least, 10 um at most"

# Placed top
puts "Placed top: $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
    expr {double($value) / $::dbu}
}

# Tiles, macros and the top's own cells
set tiles {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        collide_tile { lappend tiles $inst }
        fakeregfile_128x64 { lappend macros $inst }
        default {
            if {[$master getType] eq "CORE"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
}

puts "Free area and utilization"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set placed [expr {$cell_area / $row_area}]
set text [format "utilization %.1f%%: %.0f um2 of the top's cells in %.0f um2 of rows, die %.2f x %.2f um" \
    [expr {100 * $placed}] $cell_area $row_area [um [$die dx]] [um [$die dy]]]
if {$placed > $utilization + 0.02} {
    miss "$text, over the [expr {round(100 * $utilization)}]% target"
} elseif {$placed < $utilization - 0.02} {
    pass $text
    note "under the [expr {round(100 * $utilization)}]% target"
} else {
    pass "$text, at the target"
}

# Tiles in cascade order: each takes its sites from the one before
puts "Tiles"
proc driver_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "" : [$driver getInst]}
}
# The counts default to release 1.5's eight tiles and 27 macros; a derivative
# names its own by TOP_TILE_COUNT and TOP_MACRO_COUNT
set tile_count [expr {[info exists ::env(TOP_TILE_COUNT)] ? $::env(TOP_TILE_COUNT) : 8}]
set macro_count [expr {[info exists ::env(TOP_MACRO_COUNT)] ? $::env(TOP_MACRO_COUNT) : 27}]
expect {[llength $tiles] == $tile_count} "[llength $tiles] tiles, $tile_count expected"
set cascade [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set in_order 1
foreach previous [lrange $cascade 0 end-1] tile [lrange $cascade 1 end] {
    if {[driver_of $tile site_in_valid] ne $previous} { set in_order 0 }
}
expect {$in_order} "tiles west to east in cascade order"
set heights [lsort -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
set orients [lsort -unique [lmap tile $tiles { $tile getOrient }]]
expect {[llength $heights] == 1 && $orients eq "R0"} "tiles in one row at y = [um [lindex $heights 0]] um, orientation $orients"
set gaps [lmap previous [lrange $cascade 0 end-1] tile [lrange $cascade 1 end] {
    um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]
}]
set widest [tcl::mathfunc::max {*}$gaps]
set narrowest [tcl::mathfunc::min {*}$gaps]
expect {$narrowest > 0 && $widest <= 10} [format "channels %.3f to %.3f um" $narrowest $widest]
set first_tile [lindex $cascade 0]
set last_tile [lindex $cascade end]

# Row-buffer macros upright in one row along the north edge
puts "Macros"
expect {[llength $macros] == $macro_count} "[llength $macros] row-buffer macros, $macro_count expected"
set turned 0
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} {
        incr turned
        if {$turned <= 5} { miss "[$macro getName] turned [$macro getOrient], not upright" }
    }
}
set orients [lsort -unique [lmap macro $macros { $macro getOrient }]]
expect {$turned == 0} "macros upright (R0 or MY): [join $orients {, }]"
set bottoms [lsort -integer -unique [lmap macro $macros { [$macro getBBox] yMin }]]
set tops [lsort -integer -unique [lmap macro $macros { [$macro getBBox] yMax }]]
expect {[llength $bottoms] == 1} "macros in [llength $bottoms] row[expr {[llength $bottoms] == 1 ? "" : "s"}], at y = [join [lmap y $bottoms { format %.3f [um $y] }] {, }] um"
set lowest_top [expr {[$die yMax] - [lindex $tops 0]}]
set highest_top [expr {[$die yMax] - [lindex $tops end]}]
expect {$highest_top >= 0 && $lowest_top <= $row_height} \
    [format "macro tops %.3f to %.3f um below the north edge, a row is %.3f um" [um $highest_top] [um $lowest_top] [um $row_height]]

# Source of a pin's net, looking through the buffers that placement may have
# put on it
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

# Give each macro to the tile whose row-buffer write data it takes, or to the writer
set served [dict create]
set writer {}
foreach macro $macros {
    set source [source_of [$macro findITerm {wdata_in[0]}]]
    if {$source eq ""} {
        miss "[$macro getName] takes its write data from no cell"
        continue
    }
    set inst [$source getInst]
    if {[[$inst getMaster] getName] eq "collide_tile" && [string match rowbuf_write_data* [[$source getMTerm] getName]]} {
        dict lappend served [$inst getName] $macro
    } elseif {[string match u_writer.* [string map {\\ {}} [$inst getName]]]} {
        lappend writer $macro
    } else {
        miss "[$macro getName] takes its write data from [$inst getName]"
    }
}

proc inside {macro x0 x1} {
    set box [$macro getBBox]
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1}
}

# Each tile's three macros stand over it, inside its span
set over 0
foreach tile $cascade {
    set box [$tile getBBox]
    set own [expr {[dict exists $served [$tile getName]] ? [dict get $served [$tile getName]] : {}}]
    set within [llength [lmap macro $own { expr {[inside $macro [$box xMin] [$box xMax]] && [[$macro getBBox] yMin] >= [$box yMax] ? 1 : [continue]} }]]
    if {[llength $own] == 3 && $within == 3} {
        incr over
    } else {
        miss [format "%s: %d macros, %d of them over it within x %.3f to %.3f um" [$tile getName] [llength $own] $within \
            [um [$box xMin]] [um [$box xMax]]]
    }
}
expect {$over == [llength $cascade]} "each tile's three macros over it, inside its span ($over of [llength $cascade] tiles)"

# The last tile shares its span with the writer: its own macros in the west
# half, the writer's in the east half
set box [$last_tile getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set own [expr {[dict exists $served [$last_tile getName]] ? [dict get $served [$last_tile getName]] : {}}]
set west_half [llength [lmap macro $own { expr {[inside $macro [$box xMin] $middle] ? 1 : [continue]} }]]
set east_half [llength [lmap macro $writer { expr {[inside $macro $middle [$box xMax]] && [[$macro getBBox] yMin] >= [$box yMax] ? 1 : [continue]} }]]
expect {[llength $own] == 3 && $west_half == 3} "[$last_tile getName]'s own macros in the west half of its span ($west_half of [llength $own])"
expect {[llength $writer] == 3 && $east_half == 3} \
    [format "the writer's macros in the east half of %s's span, x %.3f to %.3f um (%d of %d)" [$last_tile getName] \
    [um $middle] [um [$box xMax]] $east_half [llength $writer]]
if {[llength $writer]} {
    note "the writer's macros stand [join [lsort -unique [lmap macro $writer { $macro getOrient }]] {, }], the last tile's own [join [lsort -unique [lmap macro $own { $macro getOrient }]] {, }]"
}

# Halos: every block has one, and no cell of the top stands in it
puts "Halos"
set bare 0
set boxes {}
foreach inst [concat $tiles $macros] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        incr bare
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
expect {$bare == 0} "a halo round each of [llength $boxes] blocks"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach halo $boxes {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { miss "[$inst getName] stands in a halo" }
            break
        }
    }
}
expect {$intruders == 0} "no cell in a halo"

# Pins on the edges of the floorplan
puts "Pins"
proc edge_of {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set width [$die dx]
set rules {
    s_axis_*       south 0.0 0.5
    m_axis_*       south 0.5 1.0
    ahb_*          south 0.25 0.75
    core_clk       south 0.45 0.55
    fabric_clk     south 0.25 0.75
    *_rst_n        south 0.25 0.75
    scan_*         south 0.25 0.75
    result_bus_in* west  0.0 0.0
    result_bus_out* east 1.0 1.0
}
set max_level [[$tech findLayer M7] getRoutingLevel]
set checked 0
set before $misses
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set edge [edge_of $box $die]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $width}]
    set rule ""
    foreach {pattern side low high} $rules {
        if {[string match $pattern $name]} { set rule [list $side $low $high]; break }
    }
    lassign $rule side low high
    if {$rule eq ""} {
        miss "$name has no place in the floorplan"
    } elseif {$edge ne $side} {
        miss "$name on the $edge edge, not $side"
    } elseif {$side eq "south" && ($x < $low || $x > $high)} {
        miss [format "%s at %.0f%% of the south edge, not %.0f%% to %.0f%%" $name [expr {100 * $x}] [expr {100 * $low}] [expr {100 * $high}]]
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        miss "$name on [[$box getTechLayer] getName]"
    }
    incr checked
}
expect {$misses == $before && $checked > 0} "$checked pins: streams south, read west and write east, AHB, clocks, resets and scan south"

# Bus pins at the heights of the first and last tiles' bus pins
set level 0
for {set bit 0} {$bit < 265} {incr bit} {
    foreach {port tile} [list result_bus_in $first_tile result_bus_out $last_tile] {
        set term [$block findBTerm "$port\[$bit\]"]
        set pin [[$tile findITerm "$port\[$bit\]"] getBBox]
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        if {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) > 2} { incr level }
    }
}
expect {$level == 0} "bus pins level with the first and last tiles' bus pins ($level apart)"

# Layers: signals up to M7, supply mesh on M8 and M9, pins of the supply on M9
puts "Layers"
set signal_high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $max_level} { incr signal_high }
    }
}
expect {$signal_high == 0} "no signal wire above M7"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        miss "no net $supply"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict incr layers [[$box getTechLayer] getName] }
        }
    }
    set pins {}
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { dict set pins [[$box getTechLayer] getName] 1 }
        }
    }
    set m8 [expr {[dict exists $layers M8] ? [dict get $layers M8] : 0}]
    set m9 [expr {[dict exists $layers M9] ? [dict get $layers M9] : 0}]
    expect {$m8 > 0 && $m9 > 0 && ![dict exists $layers Pad]} "$supply mesh on M8 and M9 ($m8 and $m9 shapes)"
    expect {[dict keys $pins] eq "M9"} "$supply pins on [dict keys $pins]"
}

if {$misses} {
    puts "FAIL: $misses misses"
    exit 1
}
puts "PASS: floorplan of abacus_lbm"
exit 0
