# Cell classes of a level

set layout $::env(CELLS_LAYOUT)
set netlist $::env(CELLS_NETLIST)
set platform $::env(PLATFORM_DIR)

foreach file [list $layout $netlist] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Read the layout, from a database or from a DEF with the kit's views
puts "Layout: $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VTS) {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
        read_lef $::env(TILE_VIEWS)/collide_tile.lef
    }
    read_def $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ {}} $name
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $default
}

proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Read the synthesized netlist's instances and their cells
puts "Synthesized netlist: $netlist"
set synthesized [dict create]
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell name]} continue
    if {$cell in {module input output inout wire assign}} continue
    dict set synthesized [plain [string trimleft $name \\]] $cell
}
close $stream
if {![dict size $synthesized]} {
    puts "FAIL: no instance read from $netlist"
    exit 1
}
puts "  [dict size $synthesized] instances"

# Class of a placed cell: by its cell for fillers, taps, ties and clock gates,
# by its name in the netlist for synthesis' own cells, then by the prefix that
# the flow's step gives the cells it makes
set name_rules {
    {^scan_lockup_}                          lockup
    {^(scan_enable_buffer_|scan_enable_port|scan_enable_root|scan_en_tree_)} scan_enable
    {^(input|output|output_buffer)\d+$}      port
    {^(clkbuf_|clkload|clock_)}              clock
    {^hold\d+$}                              hold
    {^rebuffer\d+$}                          repair_rebuffer
    {^max_length\d+$}                        repair_length
    {^(load_slew|max_cap|max_fanout|fanout|split|wire)\d+$} repair_load
    {^(remap|clone|gate_clone)\d+$}          rebuilt
}

proc is_register {cell} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell
}

proc has_scan_twin {cell} {
    regexp {^DFFHQN} $cell
}

proc class_of {name master} {
    set cell [$master getName]
    if {[$master isBlock]} { return block }
    if {[regexp {^(FILLER|DECAP)} $cell] || [$master getType] eq "CORE_SPACER"} { return filler }
    if {[regexp {^TAPCELL} $cell] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return tap }
    if {[regexp {^spare_\d+_} $name]} { return spare }
    if {[regexp {^TIE(HI|LO)} $cell]} { return tie }
    if {[regexp {^ICG} $cell]} { return clock_gate }
    if {[dict exists $::synthesized $name]} {
        set original [dict get $::synthesized $name]
        if {[is_register $original]} {
            if {[has_scan_twin $original] && [string match SDF* $cell]} { return scan_flop }
            return register
        }
        return logic
    }
    foreach {pattern class} $::name_rules {
        if {[regexp $pattern $name]} { return $class }
    }
    return ""
}

set classes {
    logic         "logic from synthesis"
    scan_flop     "scan flops (synthesis' flops, swapped)"
    register      "other registers and latches"
    clock_gate    "clock gates"
    rebuilt       "logic rebuilt by setup repair"
    lockup        "lockup latches"
    scan_enable   "scan enable tree"
    port          "port buffers"
    repair_rebuffer "repair buffers, placement and setup (rebuffer)"
    repair_length   "repair buffers, wire length (max_length)"
    repair_load     "repair buffers, slew and load (load_slew)"
    hold          "hold buffers"
    clock         "clock tree buffers"
    tie           "tie cells"
    tap           "tap and end cells"
    filler        "fillers and decaps"
    spare         "spare cells"
    block         "blocks (tiles and macros)"
}

# Classify the synthesized netlist by its own cells
puts "Classes of the synthesized netlist"
set synth_count [dict create]
set synth_area [dict create]
set missing_masters 0
foreach {name cell} $synthesized {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        incr missing_masters
        continue
    }
    if {[$master isBlock]} {
        set class block
    } elseif {[regexp {^TIE(HI|LO)} $cell]} {
        set class tie
    } elseif {[regexp {^ICG} $cell]} {
        set class clock_gate
    } elseif {[has_scan_twin $cell]} {
        set class scan_flop
    } elseif {[is_register $cell]} {
        set class register
    } else {
        set class logic
    }
    dict incr synth_count $class
    dict set synth_area $class [expr {[value_or $synth_area $class 0.0] + [area_of $master]}]
}
if {$missing_masters} {
    puts "FAIL: $missing_masters instances of the netlist have no cell in the views read"
    exit 1
}

# Classify the layout's cells
puts "Classes of the layout"
set unclassified {}
set count [dict create]
set area [dict create]
set by_tool [dict create]
set resized 0
set class_of_inst [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set class [class_of $name $master]
    if {$class eq ""} {
        lappend unclassified "$name ([$master getName])"
        continue
    }
    dict set class_of_inst $name $class
    dict incr count $class
    dict set area $class [expr {[value_or $area $class 0.0] + [area_of $master]}]
    if {[$inst getSourceType] eq "TIMING"} { dict incr by_tool $class }
    if {$class eq "logic" && [dict get $synthesized $name] ne [$master getName]} { incr resized }
}
set gone 0
foreach name [dict keys $synthesized] {
    if {![dict exists $class_of_inst $name]} { incr gone }
}

# Print the table
set line [string repeat - 98]
puts $line
puts [format "%-48s %8s %10s %8s %10s %9s" class "synth" "synth um2" layout "layout um2" "by tool"]
puts $line
set totals {0 0.0 0 0.0 0}
foreach {class label} $classes {
    set sc [value_or $synth_count $class 0]
    set sa [value_or $synth_area $class 0.0]
    set lc [value_or $count $class 0]
    set la [value_or $area $class 0.0]
    set lt [value_or $by_tool $class 0]
    if {$class eq "block"} {
        puts $line
        puts [format "%-48s %8d %10.1f %8d %10.1f %9d" "cells without fillers, taps and spares" {*}$totals]
    } elseif {$class ni {filler tap spare}} {
        set totals [lmap total $totals value [list $sc $sa $lc $la $lt] { expr {$total + $value} }]
    }
    puts [format "%-48s %8d %10.1f %8d %10.1f %9d" $label $sc $sa $lc $la $lt]
}
puts $line
puts "By tool: cells that the layout marks as inserted by the tool's own steps (SOURCE TIMING)"
puts "Logic from synthesis resized in the layout: $resized"
puts "Synthesized instances no longer in the layout: $gone"

# Trace each tree of inserted buffers back to the net it splits. Its source is
# the first driver that is no inserted buffer: a port, a block pin or a cell
# of synthesis. Its ends are the pins that the tree's last nets reach.
set inserted {repair_rebuffer repair_length repair_load hold port}

proc unit_of {inst} {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    switch [$master getName] {
        collide_tile { return tile }
        fakeregfile_128x64 { return macro }
    }
    if {[regexp {^(u_\w+)\.} $name -> unit]} { return $unit }
    if {[regexp {^g_tile\[\d+\]\.g_buffer} $name]} { return rowbuf }
    return top
}

proc pin_base {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

# Name of a pin by its block or unit and role
proc pin_label {iterm} {
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {$unit in {tile macro}} { return "$unit [pin_base $pin]" }
    if {[is_register [[$inst getMaster] getName]]} { return "$unit register [expr {$pin eq "QN" ? "" : $pin}]" }
    return "$unit logic"
}

# Source of a net, looking through the buffers and inverters that synthesis
# put on an unnamed net
proc source_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [pin_base [$bterm getName]]" }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "no driver" }
        set inst [$driver getInst]
        if {[unit_of $inst] ne "top" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} break
        set net $input
    }
    string trim [pin_label $driver]
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span_of {points} {
    if {[llength $points] < 2} { return 0.0 }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

# Length of a net's drawn wire: the steps between the points of each path
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        }
    }
    expr {double($length) / $::dbu}
}

proc is_inserted {inst} {
    set class [value_or $::class_of_inst [plain [$inst getName]] ""]
    expr {$class in $::inserted}
}

proc tree_root {inst} {
    set seen {}
    while {1} {
        dict set seen [$inst getName] 1
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return NULL }
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![is_inserted [$driver getInst]] || [dict exists $seen [[$driver getInst] getName]]} {
            return $input
        }
        set inst [$driver getInst]
    }
}

puts "Buffer trees"
set roots [dict create]
foreach inst [$block getInsts] {
    if {![is_inserted $inst]} continue
    set root [tree_root $inst]
    if {$root eq "NULL"} {
        lappend unclassified "[plain [$inst getName]] (inserted buffer with an open input)"
        continue
    }
    dict set roots [$root getName] $root
}

set groups [dict create]
set routed 0
foreach root [dict values $roots] {
    set source [source_of $root]
    set points {}
    set fixed {}
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
        lappend points [centre_of [$driver getBBox]]
        if {[[[$driver getInst] getMaster] isBlock]} { lappend fixed [lindex $points end] }
    }
    foreach bterm [$root getBTerms] {
        set box [$bterm getBBox]
        lappend points [centre_of $box]
        lappend fixed [centre_of $box]
    }
    set buffers [dict create]
    set ends [dict create]
    set length 0.0
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set length [expr {$length + [wire_length $net]}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr ends "port [pin_base [$bterm getName]]"
                set box [$bterm getBBox]
                lappend points [centre_of $box]
                lappend fixed [centre_of $box]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_inserted $inst]} {
                dict incr buffers [dict get $class_of_inst [plain [$inst getName]]]
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                continue
            }
            dict incr ends [string trim [pin_label $iterm]]
            if {[[$inst getMaster] isBlock]} { lappend fixed [centre_of [$iterm getBBox]] }
            lappend points [centre_of [$iterm getBBox]]
        }
    }
    if {$length > 0} { incr routed }
    set kinds [lmap {kind number} [lsort -stride 2 -index 1 -integer -decreasing $ends] { set kind }]
    set label "$source -> [join [lrange $kinds 0 1] {, }]"
    if {[llength $kinds] > 2} { append label " +[expr {[llength $kinds] - 2}]" }
    dict update groups $label group {
        dict incr group nets
        foreach {class number} $buffers { dict incr group $class $number }
        dict set group span [expr {[value_or $group span 0.0] + [span_of $points]}]
        dict set group fixed [expr {[value_or $group fixed 0.0] + [span_of $fixed]}]
        dict set group length [expr {[value_or $group length 0.0] + $length}]
    }
}

# Print the trees by source and main end, most buffers first
set rows {}
dict for {label group} $groups {
    set total 0
    foreach class $inserted { incr total [value_or $group $class 0] }
    lappend rows [list $total $label $group]
}
set rows [lsort -integer -decreasing -index 0 $rows]
puts [format "%d trees of inserted buffers in %d groups%s" [dict size $roots] [llength $rows] \
    [expr {$routed ? ", routed lengths from the layout's wires" : ""}]]
puts [format "%-64s %5s %6s %6s %6s %5s %5s %8s %8s %8s" "source -> main ends (+ other kinds)" nets \
    rebuf length load hold port "span um" "pins um" "wire um"]
set shown 0
foreach row $rows {
    lassign $row total label group
    set nets [dict get $group nets]
    puts [format "%-64s %5d %6d %6d %6d %5d %5d %8.1f %8.1f %8.1f" [string range $label 0 63] $nets \
        [value_or $group repair_rebuffer 0] [value_or $group repair_length 0] [value_or $group repair_load 0] \
        [value_or $group hold 0] [value_or $group port 0] \
        [expr {[dict get $group span] / $nets}] [expr {[dict get $group fixed] / $nets}] [expr {[dict get $group length] / $nets}]]
    if {[incr shown] == 40} break
}
puts "Spans are means over a group's nets: the half perimeter of source and ends, of the block pins and ports alone, and the wire drawn."

if {[llength $unclassified]} {
    foreach entry [lrange $unclassified 0 19] { puts "  no class: $entry" }
    puts "FAIL: [llength $unclassified] cells fall in no class"
    exit 1
}
puts "PASS: every cell of [plain [$block getName]] has a class"
exit 0
