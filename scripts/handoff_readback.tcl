# Hand-off views read back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
file mkdir $work
set misses 0

proc verdict {name passed text} {
    if {$passed} {
        puts "check $name pass $text"
    } else {
        puts "check $name miss $text"
        incr ::misses
    }
}

proc some {items} {
    join [lrange $items 0 4] {, }
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# A slack of INF marks a port that no check reaches
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc port_group {name} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

# Ports of the hand-off netlist, bit by bit, and its declarations
puts "readback: ports of $views/$level.v"
set declarations {}
set ports {}
set handle [open $views/$level.v]
set inside 0
while {[gets $handle line] >= 0} {
    if {!$inside} {
        set inside [regexp "^module $level\\M" $line]
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        continue
    }
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
}
close $handle
if {![dict size $ports]} {
    puts "readback: no ports of module $level in $views/$level.v"
    verdict handoff_${level}_netlist 0 "no module $level with ports"
    exit 1
}
puts "readback: [dict size $ports] port bits in [llength $declarations] declarations"

# Abstract: outline, pins and obstructions
read_lef $::env(TECH_LEF)
read_lef $views/$level.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} {
    verdict handoff_${level}_lef 0 "$level.lef has no macro $level"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: %s.lef outline %.3f x %.3f um" $level [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

set lef_pins {}
set supplies {}
set outside {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set signal [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
            lappend outside "$name on $layer"
        }
    }
    if {$signal in {POWER GROUND}} {
        dict lappend supplies $name {*}$shapes
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]

    # Find the edge that the pin touches
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set edge inside
    if {$x1 <= 0} {
        set edge west
    } elseif {$x2 >= $width} {
        set edge east
    } elseif {$y1 <= 0} {
        set edge south
    } elseif {$y2 >= $height} {
        set edge north
    }
    dict set sides $name $edge
}
foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] < 0 || [$obstruction yMin] < 0 || [$obstruction xMax] > $width || [$obstruction yMax] > $height} {
        lappend outside "obstruction on [[$obstruction getTechLayer] getName]"
    }
}

# Compare the abstract's pins with the netlist's ports
set missing {}
set extra {}
set turned {}
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        lappend missing $name
    } elseif {[dict get $lef_pins $name] ne $direction} {
        lappend turned "$name [dict get $lef_pins $name]"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} {
        lappend extra $name
    }
}
verdict handoff_${level}_lef_pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "[dict size $lef_pins] signal pins against [dict size $ports] port bits, [llength $missing] missing\
    ([some $missing]), [llength $extra] extra ([some $extra]), [llength $turned] of the wrong direction ([some $turned])"

set supply_text {}
foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
        lappend supply_text "$net missing"
        continue
    }
    set layers [lsort -unique [lmap shape [dict get $supplies $net] {lindex $shape 0}]]
    lappend supply_text "$net [llength [dict get $supplies $net]] shapes on $layers"
}
verdict handoff_${level}_lef_supply [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}] [join $supply_text {, }]

verdict handoff_${level}_lef_outline [expr {![llength $outside]}] \
    "[llength $outside] pin or obstruction shapes reach past the outline ([some [lsort -unique $outside]])"

# Hold the pins to the edges of the interface
set rules [dict create \
    abacus_lbm {result_bus_in* west result_bus_out* east * south} \
    collide_tile {site_in_* west result_bus_in* west site_out_* east result_bus_out* east rowbuf_* north * south}]
set wrong {}
set counts {}
dict for {name edge} $sides {
    foreach {pattern expected} [dict get $rules $level] {
        if {[string match $pattern $name]} {
            break
        }
    }
    dict incr counts $edge
    if {$edge ne $expected} {
        lappend wrong "$name $edge"
    }
}
verdict handoff_${level}_lef_sides [expr {![llength $wrong]}] \
    "pins by edge: [lsort -stride 2 $counts], [llength $wrong] off their edge ([some $wrong])"

# The bus must leave on the east at the heights at which it enters on the
# west, so that copies in one row can pass it straight on
set centres {}
foreach mterm [$master getMTerms] {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set centres [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs 0
set steps {}
foreach name [dict keys $centres] {
    if {[regexp {^result_bus_in(\[\d+\])$} $name -> bit]} {
        incr pairs
        set partner result_bus_out$bit
        if {![dict exists $centres $partner] || [dict get $centres $partner] != [dict get $centres $name]} {
            lappend steps $name
        }
    }
}
if {$pairs} {
    verdict handoff_${level}_lef_bus_offsets [expr {![llength $steps]}] \
        "$pairs bus pins on the west against their east partners, [llength $steps] at another height ([some $steps])"
}

# Compare with the abstract that the level above was built on
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT) ne ""} {
    regsub {^# [^\n]*\n} [read_text $::env(HANDOFF_ABSTRACT)] {} abstract
    regsub {^# [^\n]*\n} [read_text $views/$level.lef] {} handed
    set same [expr {$abstract eq $handed}]
    verdict handoff_${level}_lef_abstract $same "$level.lef against [file tail $::env(HANDOFF_ABSTRACT)] that the top was built on"
}

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) eq ""} {
    puts "readback: $level, $misses misses"
    exit [expr {$misses > 0}]
}

# Timing view of the corner, with the kit's buffers for the driving cells
set corner $::env(HANDOFF_CORNER)
set library ${level}_[string tolower $corner]
set liberty $views/$library.lib
read_liberty $::env(DRIVER_LIBERTY)
read_liberty $liberty
set header [string range [read_text $liberty] 0 2000]
if {![regexp "library \\($library\\)" $header] || ![regexp "comment : \"\[^\"\]*corner $corner \[^\"\]*\";" $header]} {
    verdict handoff_${library}_header 0 "$library.lib does not name library $library and corner $corner in its header"
    exit 1
}
if {![regexp {mean register clock arrival ([^"]+)"} $header -> arrival_text]} {
    verdict handoff_${library}_header 0 "$library.lib gives no mean register clock arrival"
    exit 1
}
set arrivals {}
foreach item [split $arrival_text ,] {
    if {[scan $item " %s %f ps" clock time] == 2} {
        dict set arrivals $clock $time
    }
}
puts "readback: $library.lib, mean register clock arrival [some [lmap {clock time} $arrivals {format "%s %.1f ps" $clock $time}]]"

# Wrapper that places the block as the chip does
set wrapper $work/${library}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $handle "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $handle "  $level u_block ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${level}_wrapper

set lib_pins {}
foreach pin [get_pins u_block/*] {
    dict set lib_pins [get_full_name $pin] 1
}
set unmatched {}
foreach name [dict keys $ports] {
    if {![dict exists $lib_pins u_block/$name]} {
        lappend unmatched $name
    }
}
verdict handoff_${library}_pins [expr {![llength $unmatched] && [dict size $lib_pins] == [dict size $ports]}] \
    "[dict size $lib_pins] pins of the model against [dict size $ports] port bits, [llength $unmatched] unmatched ([some $unmatched])"

# Constraints of the sign-off, less the variation, which the model already holds
set constraints $work/${library}_wrapper.sdc
set handle [open $constraints w]
foreach line [split [read_text $views/${level}_func.sdc] \n] {
    if {![string match "set_timing_derate *" $line]} {
        puts $handle $line
    }
}
close $handle
read_sdc $constraints

# Clocks stay ideal. The model's clock tree delays then put the block's
# registers on the ideal edge, as the chip's own timing will.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Leave out the ports that the constraints hold constant
set constant_ports {}
foreach {match pattern} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read_text $constraints]] {
    foreach port [get_ports $pattern] {
        lappend constant_ports [get_full_name $port]
    }
}

# Time each port through the model beside the layout's own slack
set layout {}
foreach line [split [read_text $::env(HANDOFF_PORT_FIGURES)] \n] {
    if {[llength $line] == 4 && ![string match "#*" $line]} {
        dict set layout [lindex $line 0] [lrange $line 2 3]
    }
}
if {![dict size $layout]} {
    verdict handoff_${library}_model 0 "no port slack of the layout in $::env(HANDOFF_PORT_FIGURES)"
    exit 1
}
set groups {streams {s_axis_* m_axis_*} bus {result_bus_*} ahb {ahb_*} scan {scan_*} resets {*_rst_n}}
set report [open $work/${library}_ports.txt w]
puts $report "# port setup_ps hold_ps layout_setup_ps layout_hold_ps"
set worst {}
set steps {}
set untimed {}
set hidden {}
set pessimistic {}
set tolerance $::env(HANDOFF_TOLERANCE)
dict for {name direction} $ports {
    if {$name in $clock_ports || $name in $constant_ports} {
        continue
    }
    set port [get_ports $name]
    set group [port_group $name]
    set model [list [get_property $port slack_max] [get_property $port slack_min]]
    set reference [expr {[dict exists $layout $name] ? [dict get $layout $name] : {INF INF}}]
    puts $report "$name [join $model] [join $reference]"
    foreach kind {setup hold} value $model layout_value $reference {
        if {[timed $value] && (![dict exists $worst $group $kind] || $value < [lindex [dict get $worst $group $kind] 0])} {
            dict set worst $group $kind [list $value $name]
        }
        if {![timed $layout_value]} {
            continue
        }
        if {![timed $value]} {
            lappend untimed "$name $kind"
            continue
        }
        set step [expr {$value - $layout_value}]
        dict lappend steps $group,$kind $step
        if {$layout_value < 0 && $value >= 0} {
            lappend hidden [format "%s %s %.1f ps on the layout, %.1f ps in the model" $name $kind $layout_value $value]
        }
        if {$step < -$tolerance} {
            lappend pessimistic [format "%s %s %.1f ps below the layout" $name $kind [expr {-$step}]]
        }
    }
}
close $report

# Judge each interface against its budget
foreach {group patterns} $groups {
    if {![dict exists $worst $group]} {
        verdict handoff_${library}_$group 0 "no port of the group is timed through the model"
        continue
    }
    set passed 1
    set text {}
    foreach kind {setup hold} {
        if {[dict exists $steps $group,$kind]} {
            set values [dict get $steps $group,$kind]
            set range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        } else {
            set range "none"
        }
        if {![dict exists $worst $group $kind]} {
            lappend text "$kind untimed"
            continue
        }
        lassign [dict get $worst $group $kind] value name
        lappend text [format "%s %.1f ps at %s (model less layout %s ps)" $kind $value $name $range]
        if {$value < 0} {
            set passed 0
        }
    }
    verdict handoff_${library}_$group $passed [join $text {, }]
}

# Judge the model against the layout
set untimed [lsort -unique $untimed]
verdict handoff_${library}_model [expr {![llength $untimed] && ![llength $hidden] && ![llength $pessimistic]}] \
    "[llength $untimed] port checks timed on the layout but not in the model ([some $untimed]),\
    [llength $hidden] misses of the layout that the model meets ([some $hidden]),\
    [llength $pessimistic] over $tolerance ps below the layout ([some $pessimistic])"

puts "readback: $library, $misses misses"
exit [expr {$misses > 0}]
