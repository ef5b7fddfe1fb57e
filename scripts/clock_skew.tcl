# Core clock skew across the hierarchy

set limit $::env(SKEW_LIMIT)
# The flat design of the top and its tiles; a derivative names its own by
# FLAT_DESIGN, and the default is release 1.5's
source [expr {[info exists ::env(FLAT_DESIGN)] && $::env(FLAT_DESIGN) ne "" ? $::env(FLAT_DESIGN) : "flow/abacus_lbm/flat_design.tcl"}]

# Read the late arrival of the active edge at every core_clk register and macro
# The macro's view marks rclk and wclk as clocks, but all_registers lists rclk alone.
set groups {}
set counted 0
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set tile [tile_of $pin]
        set pins [list $pin]
        if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
            set group macros
            set pins [get_pins -of_objects $cell -filter "lib_pin_name == rclk || lib_pin_name == wclk"]
            if {[llength $pins] != 2} {
                error "[get_full_name $cell] has [llength $pins] clock pins, not 2"
            }
        } elseif {$tile ne ""} {
            set group [tile_label $tile]
        } else {
            set group top
        }
        foreach clock_pin $pins {
            set arrival [get_property $clock_pin arrival_max_$edge]
            if {$arrival eq "" || abs($arrival) > 1e6} {
                error "no clock arrival at [get_full_name $clock_pin]"
            }
            dict lappend groups $group [list $arrival [get_full_name $clock_pin]]
        }
        incr counted
    }
}
set total [llength [all_registers -clock core_clk -edge_triggered -clock_pins]]
if {$counted != $total} {
    error "sorted $counted of $total clock pins by edge"
}

# Report each group's range
set expected [concat top macros [lmap tile $tiles { tile_label $tile }]]
foreach group $expected {
    if {![dict exists $groups $group]} {
        puts "check clock_skew_$corner miss no core_clk clock pins in $group"
        exit 1
    }
}
set all {}
foreach group $expected {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    puts [format "clock skew: %-7s %6d pins, %6.1f to %6.1f ps" $group [llength $entries] \
        [lindex $entries 0 0] [lindex $entries end 0]]
    lappend all {*}$entries
}

# Judge the spread over all of them
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock skew: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock skew: latest %.1f ps at %s" $latest $latest_pin]
set verdict [expr {$skew <= $limit ? "pass" : "miss"}]
puts [format "check clock_skew_%s %s %.1f ps over %d core_clk clock pins at %s, at most %.1f ps" \
    $corner $verdict $skew [llength $all] $corner $limit]

# Tile leaves, only when a limit is given
# A hierarchical pin reads its driver's arrival, without the top's wire to the
# pin, so each tile's core_clk is read at the cells that it clocks inside the tile.
set leaf_verdict pass
if {[info exists ::env(LEAF_LIMIT)] && $::env(LEAF_LIMIT) ne ""} {
    set leaf_limit $::env(LEAF_LIMIT)
    set leaves {}
    set unread {}
    foreach tile $tiles {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/core_clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            lappend loads [list $arrival [get_full_name $pin]]
        }
        if {![llength $loads]} {
            lappend unread [tile_label $tile]
            continue
        }
        lassign [lindex [lsort -real -index 0 $loads] end] arrival pin
        puts [format "clock skew: leaf of %-7s %6.1f ps at %s" [tile_label $tile] $arrival $pin]
        lappend leaves [list $arrival [tile_label $tile]]
    }
    if {[llength $unread]} {
        set leaf_verdict miss
        puts "check tile_leaves_$corner miss no clock arrival behind the core_clk pin of [join $unread {, }]"
    } else {
        set leaves [lsort -real -index 0 $leaves]
        lassign [lindex $leaves 0] earliest earliest_tile
        lassign [lindex $leaves end] latest latest_tile
        set spread [expr {$latest - $earliest}]
        puts [format "clock skew: leaves earliest %.1f ps at %s, latest %.1f ps at %s" $earliest $earliest_tile $latest $latest_tile]
        set leaf_verdict [expr {$spread <= $leaf_limit ? "pass" : "miss"}]
        puts [format "check tile_leaves_%s %s %.1f ps over %d tile clock pins at %s, at most %.1f ps" \
            $corner $leaf_verdict $spread [llength $leaves] $corner $leaf_limit]
    }
}
exit [expr {$verdict ne "pass" || $leaf_verdict ne "pass"}]
