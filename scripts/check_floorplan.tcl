# Floorplan and scan check of a placed block

set block_name $::env(FLOW_BLOCK)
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

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        miss $text
    }
}

# Settings of the flow
puts "Flow settings: flow/$block_name/setup.tcl"
source flow/$block_name/setup.tcl
expect {$utilization == 0.58} "utilization target $utilization"
expect {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M6"} "routing layers $min_routing_layer to $max_routing_layer within M1 to M6"
expect {$power_pin_layer eq "M6"} "power pins on $power_pin_layer"
expect {$scan_chains == 8} "$scan_chains scan chains"
expect {$lockup_latch eq "DLLx1_ASAP7_75t_L"} "lockup latch $lockup_latch"

# Placed block
puts "Placed block: $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

puts "Outline"
expect {[$die dx] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0} \
    [format "die %.3f by %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set placed [expr {100 * $cell_area / $core_area}]
expect {abs($placed - 58) <= 2} [format "utilization %.1f%% (%.1f um2 of cells in %.1f um2 of rows), 58%% +- 2" $placed $cell_area $core_area]

# Port table of the interface document
puts "Pins against doc/interface.rst"
set table {}
set in_section 0
set file [open doc/interface.rst]
foreach line [split [read $file] "\n"] {
    if {[string match "Collide tile ports*" $line]} {
        set in_section 1
    } elseif {$in_section && [regexp {^(\w+)\s+(in|out)\s+(\d+)\s+(west|east|north|south)\s} $line -> port direction bits edge]} {
        dict set table $port [list $direction $bits $edge]
    }
}
close $file
expect {[dict size $table] > 0} "[dict size $table] ports in the table"

# Edge of a pin box, or "inside"
proc edge_of {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set max_level [[$tech findLayer M6] getRoutingLevel]
set before $misses
set centres {}
set seen {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    regexp {^([^[]+)} $name -> port
    dict incr seen $port
    if {![dict exists $table $port]} {
        miss "$name is not in the table"
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        miss "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edge [edge_of $box $die]
    if {$edge ne [lindex [dict get $table $port] 2]} {
        miss "$name on the $edge edge, not [lindex [dict get $table $port] 2]"
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < 1 || $level > $max_level} {
        miss "$name on [[$box getTechLayer] getName]"
    }
    dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {port entry} $table {
    set count [expr {[dict exists $seen $port] ? [dict get $seen $port] : 0}]
    if {$count != [lindex $entry 1]} {
        miss "$port has $count bits, the table $entry"
    }
}
expect {$misses == $before} "every port on its edge, on M1 to M6, with its width"

puts "West and east offsets"
set pairs 0
set apart 0
dict for {name centre} $centres {
    if {![regexp {^(site_in_|result_bus_in)} $name]} {
        continue
    }
    set partner [string map {site_in_ site_out_ result_bus_in result_bus_out} $name]
    incr pairs
    if {![dict exists $centres $partner] || [lindex [dict get $centres $partner] 1] != [lindex $centre 1]} {
        incr apart
        miss "$partner is not at the height of $name"
    }
}
expect {$pairs == 417 && $apart == 0} "$pairs west pins with their east partners at the same height"

puts "Power pins"
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict set power_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
                miss "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}
expect {[dict keys $power_layers] eq "M6"} "power pins on [dict keys $power_layers]"

# Scan chains: from each scan input through SI pins to a lockup latch at its scan output
puts "Scan chains"
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
expect {$plain == 0} "$plain flops without scan, [dict size $flops] scan flops"

# Scan pins and ports that a net reaches, through the buffers and inverters of repair
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend found {*}[reached [[$inst getFirstOutput] getNet]]
        }
    }
    foreach term [$net getBTerms] {
        lappend found $term
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm scan_in\[$chain\]]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [lmap pin [reached $net] { expr {[string match *ITerm* $pin] ? $pin : [continue]} }]
        if {[llength $next] != 1} {
            miss "chain $chain: [llength $next] scan pins behind net [$net getName]"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set end $inst
            break
        }
        if {[dict get $flops [$inst getName]]} {
            miss "chain $chain: [$inst getName] is on a chain already"
            break
        }
        dict set flops [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq ""} {
        miss "chain $chain ends in no lockup latch"
        continue
    }
    set out [[$end findITerm Q] getNet]
    set ports [expr {$out eq "NULL" ? {} : [lmap pin [reached $out] { $pin getName }]}]
    if {[[$end getMaster] getName] ne $lockup_latch || $ports ne [list "scan_out\[$chain\]"]} {
        miss "chain $chain ends in [$end getName] ([[$end getMaster] getName]) reaching {$ports}"
        continue
    }
    lappend lengths $length
    pass "chain $chain: $length flops, lockup latch [$end getName] at scan_out\[$chain\]"
}
set left [llength [lmap {name used} $flops { expr {$used ? [continue] : $name} }]]
expect {$left == 0 && [llength $lengths] == 8} "every scan flop on one chain ($left left over)"
if {[llength $lengths] == 8} {
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths"
}

if {$misses} {
    puts "FAIL: $misses misses"
    exit 1
}
puts "PASS: floorplan and scan of $block_name"
exit 0
