# Clock-path slew at one corner and mode

set corner $::env(SLEW_CORNER)
set limits $::env(SLEW_LIMITS)

# Read the corner's views and the final layout
foreach lef $::env(SLEW_LEF) {
    read_lef $lef
}
foreach liberty $::env(SLEW_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SLEW_DEF)
puts "clock slew: read $::env(SLEW_DEF)"

# Read the constraints as after the tree, then the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
if {$::env(SLEW_SPEF) eq ""} {
    puts "clock slew: error: no parasitics given"
    exit 1
}
read_spef $::env(SLEW_SPEF)
puts "clock slew: read $::env(SLEW_SPEF)"

# Find the tightest limit that the constraints give a clock
proc limit_of {clock} {
    set found ""
    foreach {pattern value} $::limits {
        if {[string match $pattern $clock] && ($found eq "" || $value < $found)} {
            set found $value
        }
    }
    return $found
}

# Collect the pins of a clock's tree
# The walk follows buffers, inverters and clock gates from the clock's sources
# and stops at every other cell, which is a sink: a register, a macro or a tile.
proc tree_pins {clock} {
    set pins {}
    set nets {}
    foreach source [get_property $clock sources] {
        lappend pins $source
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set through [regexp {^(BUF|INV|HB|CKINV)} $master]
            if {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
                set through 1
            }
            if {!$through} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return $pins
}

# Read the slew at every pin of each clock's tree
set checked 0
set over 0
set judged 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [limit_of $name]
    set pins {}
    foreach pin [tree_pins $clock] {
        dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $pins]} {
        puts "clock slew: error: no tree pins of $name"
        exit 1
    }

    # Check that the walk reached every register and macro of the clock
    set missed 0
    foreach sink [all_registers -clock $name -clock_pins] {
        if {![dict exists $pins [get_full_name $sink]]} {
            incr missed
            if {$missed <= 5} {
                puts "clock slew: error: walk of $name missed [get_full_name $sink]"
            }
        }
    }
    if {$missed} {
        puts "clock slew: error: walk of $name missed $missed clock pins"
        exit 1
    }
    set worst -1.0
    set worst_pin ""
    set clock_over 0
    dict for {pin_name pin} $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$limit ne "" && $slew > $limit} {
            incr clock_over
            if {$clock_over <= 10} {
                puts [format "clock slew: over %s %s %.1f ps, limit %.1f ps" $name $pin_name $slew $limit]
            }
        }
    }
    set count [dict size $pins]
    incr checked $count
    incr over $clock_over
    if {$limit eq ""} {
        set verdict "not limited"
    } else {
        incr judged $count
        set verdict [format "limit %.1f ps, %d over" $limit $clock_over]
    }
    puts [format "clock slew: clock %s %d pins, worst %.1f ps at %s, %s" $name $count $worst $worst_pin $verdict]
}
puts [format "clock slew: result %d pins, %d judged, %d over" $checked $judged $over]
exit [expr {$over > 0}]
