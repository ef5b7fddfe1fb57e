# Abacus-LBM six-tile top clock tree

# Release 1.5's clock stage with a trunk of the derivative's own. The locked
# trunk halves over exactly eight tile pins (pairs 0-1 to 6-7, the root between
# tiles 3 and 4), and at six tiles the root stands a pitch east of core_clk and
# the last pair reads an empty index. Here the root stands at the channel
# between tiles 2 and 3, under core_clk, and a branch buffer over tile 1 and
# one over tile 4 each drive the leaves of their three tiles. The outer leaves'
# wires are a tile pitch longer than the middle one's, so the middle leaf's
# buffer stands off its pin along the strip, and its wire runs out to the
# buffer and back: the stage moves it until the middle tile's clock pin sees
# the mean of the outer two at SS. Every other part of the stage (the macros'
# branches and their schedule, the read stream's lead, the balances and
# repair) is release 1.5's.
set release_stage flow/abacus_lbm/clock.tcl
set file [open $release_stage]
set script [read $file]
close $file

# The part to replace: from the root's place to the end of the leaves
set trunk_start [string first "set middle \[expr \{(\[lindex \$pin_x 3\]" $script]
set trunk_end [string first "# Macro branches:" $script]
if {$trunk_start < 0 || $trunk_end < $trunk_start} {
    error "$release_stage: the eight-tile trunk was not found"
}
# The place for the leaves' match: once the new buffers are legal and held
set match_text "estimate_parasitics -placement\nset_propagated_clock \[all_clocks\]\n"
set match_at [string first $match_text $script]
if {$match_at < 0 || [string first $match_text $script [expr {$match_at + 1}]] >= 0} {
    error "$release_stage: the place after legalization was not found once"
}

set six_tile_trunk {
if {[llength $tiles] != 6} {
    error "found [llength $tiles] tiles, not 6"
}
set middle [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set trunk_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx6f_ASAP7_75t_L
set root [clock_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $middle $trunk_y $core_port]
# Each side: a repeater halfway along the 1.5 pitches to the branch, as
# release 1.5's trunk repeats its halves, then the branch over the middle tile
# and the three leaves. The middle leaf starts a third of a pitch off its pin,
# towards the root; the match below moves it.
set detour_start [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / 3.0}]
set middle_leaves {}
foreach side {west east} group {{0 1 2} {3 4 5}} sign {1 -1} {
    set centre [lindex $group 1]
    set branch_x [lindex $pin_x $centre]
    set repeated [clock_buffer clock_trunk_$side $trunk_buffer [expr {($middle + $branch_x) / 2}] $trunk_y $root]
    set branch [clock_buffer clock_trunk_tiles_[join $group {}] $trunk_buffer $branch_x $trunk_y $repeated]
    # The macros' climbs hang on a branch of their own beside the tiles',
    # driven by the root. On the tiles' branch, as in release 1.5, the east
    # branch's four climbs (the writer's with tile 5's) made it 4 ps later than
    # the west, and tile 5's leaf 4.4 ps later than tile 3's. Behind the
    # repeater, the macros came only 26 to 51 ps ahead of their tiles'
    # registers, against release 1.5's 44.5 and a target of 50, since the
    # schedule below can delay the macros but not advance them.
    set macro_branch [clock_buffer clock_trunk_macros_[join $group {}] $trunk_buffer \
        [expr {$branch_x - $sign * 2.0}] $trunk_y $root]
    foreach index $group {
        set x [lindex $pin_x $index]
        if {$index == $centre} {
            set x [expr {$x + $sign * $detour_start}]
        }
        set leaf [clock_buffer clock_tile_$index $leaf_buffer $x $trunk_y $branch]
        [[lindex $tiles $index] findITerm core_clk] connect $leaf
        dict set branch_of $index $macro_branch
    }
    lappend middle_leaves [list $centre [lindex $group 0] [lindex $group 2] $sign]
}

}

set leaf_match {
# Match each middle leaf to the mean of its outer two at SS (late arrivals)
# by moving its buffer along the strip, by the secant of the last two moves.
# The buffer stays FIRM at each place tried, which the legalizer confirms.
proc tile_pin_arrival {index kind} {
    get_property [get_pins [[lindex $::tiles $index] getName]/core_clk] arrival_${kind}_rise
}
proc leaf_gap {entry kind} {
    lassign $entry centre west east
    expr {([tile_pin_arrival $west $kind] + [tile_pin_arrival $east $kind]) / 2.0 - [tile_pin_arrival $centre $kind]}
}
set site [[lindex [$db_block getRows] 0] getSite]
set site_width [$site getWidth]
set match_tolerance 0.5
set match_steps 10
foreach entry $middle_leaves {
    lassign $entry centre west east sign
    set leaf [$db_block findInst clock_tile_$centre]
    set pin_x_dbu [expr {round([lindex $pin_x $centre] * $dbu)}]
    set gap [leaf_gap $entry max]
    set offset [expr {[lindex [$leaf getLocation] 0] - $pin_x_dbu}]
    puts [format "clock: tile %d's leaf %.1f um off its pin, %.1f ps before the mean of tiles %d and %d" \
        $centre [microns [expr {abs($offset)}]] $gap $west $east]
    # A first step of 0.15 ps a micron, then the secant
    set slope [expr {0.15 / $dbu}]
    set step 0
    while {abs($gap) > $match_tolerance && [incr step] <= $match_steps} {
        set move [expr {$sign * $gap / $slope}]
        set new_offset [expr {$offset + $move}]
        set new_x [expr {$pin_x_dbu + round($new_offset / $site_width) * $site_width}]
        $leaf setPlacementStatus PLACED
        $leaf setLocation $new_x [lindex [$leaf getLocation] 1]
        detailed_placement
        $leaf setPlacementStatus FIRM
        estimate_parasitics -placement
        set new_offset [expr {[lindex [$leaf getLocation] 0] - $pin_x_dbu}]
        set new_gap [leaf_gap $entry max]
        if {$new_offset != $offset && $new_gap != $gap} {
            set slope [expr {$sign * ($gap - $new_gap) / double($new_offset - $offset)}]
            if {$slope <= 0} { set slope [expr {0.15 / $dbu}] }
        }
        set offset $new_offset
        set gap $new_gap
        puts [format "clock: tile %d's leaf %.1f um off its pin, %.1f ps before the mean" \
            $centre [microns [expr {abs($offset)}]] $gap]
    }
}
proc report_leaves {label} {
    foreach kind {max min} corner {SS FF} {
        set arrivals [lmap tile $::tiles { get_property [get_pins [$tile getName]/core_clk] arrival_${kind}_rise }]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "clock leaves %s at %s: %s ps, spread %.1f ps" $label $corner \
            [join [lmap value $arrivals { format %.1f $value }] " "] $spread]
    }
}
report_leaves matched

}

set script [string cat [string range $script 0 [expr {$trunk_start - 1}]] $six_tile_trunk \
    [string range $script $trunk_end [expr {$match_at + [string length $match_text] - 1}]] $leaf_match \
    [string range $script [expr {$match_at + [string length $match_text]}] end]]

# The read stream's tap climbs the register tree from the gates towards the
# port. With six tiles the tree is shallower, and its root gave a lead of only
# 8.1 ps, so the climb reached the port's own net, which no cell drives, and
# the locked stage stopped there: the tap on the port's net stands midway
# between the gates and the port's pin.
set tap_text "    lassign \[\[\[\$tap getFirstOutput\] getInst\] getLocation\] tap_x tap_y\n"
set tap_at [string first $tap_text $script]
if {$tap_at < 0 || [string first $tap_text $script [expr {$tap_at + 1}]] >= 0} {
    error "$release_stage: the tap's place was not found once"
}
set script [string cat [string range $script 0 [expr {$tap_at - 1}]] "    lassign \[tap_location \$tap\] tap_x tap_y\n" \
    [string range $script [expr {$tap_at + [string length $tap_text]}] end]]
proc tap_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        error "[$net getName] has no driving cell and [llength $bterms] ports"
    }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the early driver of a tap on the port's net at the port, so that the
# port's net stays short: midway to the gates, the port's own driver left the
# first delay buffer there a transition of 102.6 ps at SS against the limit of
# 94 ps. The repeater below then halves the long wire to the gates.
set place_text "    \$early_driver setLocation \[expr \{(\$tap_x + \$gates_x) / 2\}\] \[expr \{(\$tap_y + \$gates_y) / 2\}\]\n"
set place_at [string first $place_text $script]
if {$place_at < 0 || [string first $place_text $script [expr {$place_at + 1}]] >= 0} {
    error "$release_stage: the early driver's place was not found once"
}
set script [string cat [string range $script 0 [expr {$place_at - 1}]] \
    "    place_early_driver \$early_driver \$tap \$tap_x \$tap_y \$gates_x \$gates_y\n" \
    [string range $script [expr {$place_at + [string length $place_text]}] end]]
proc place_early_driver {driver tap tap_x tap_y gates_x gates_y} {
    if {[$tap getFirstOutput] ne "NULL"} {
        $driver setLocation [expr {($tap_x + $gates_x) / 2}] [expr {($tap_y + $gates_y) / 2}]
        return
    }
    set core [[ord::get_db_block] getCoreArea]
    $driver setLocation $tap_x [expr {max($tap_y, [$core yMin])}]
}

# Schedule the macros by wire rather than by delay buffers. A delay buffer
# takes about 22 ps, so release 1.5's schedule leaves a group anywhere from
# 36 to 58 ps ahead; at six tiles it left tiles 0 and 2's macros 41 ps ahead,
# and hold into them missed by 3 ps at FF after global routing. Here each
# group's climb driver moves along the strip, away from its branch, until the
# macros lead their tile's registers by 57 ps at SS or the least hold slack
# into them comes down to 6 ps, whichever comes first. The nets from a tile
# to its macros are under dont_touch, so repair never pads them, and wire
# delay shrinks less at FF than the tiles' cells: at 55 ps alone, tile 1's
# macros kept 3.5 ps of hold here and missed by 0.45 ps at sign-off.
set schedule_start [string first "# Schedule each tile's macros ahead of its registers by the macros' hold" $script]
set schedule_end [string first "# Keep repair off the trunk and the branches" $script]
if {$schedule_start < 0 || $schedule_end < $schedule_start} {
    error "$release_stage: the macros' schedule was not found"
}
set macro_schedule {
set macro_advance 57
set macro_hold_margin 6.0
set schedule_tolerance 1.5
proc group_macros {driver} {
    set group {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "wclk"} { lappend group [$load getInst] }
        }
    }
    return $group
}
proc macro_lead {index group} {
    expr {[mean [lindex [tile_arrivals] $index]] - [mean [macro_arrivals $group]]}
}
# Least hold slack into the group's macros, over both corners and modes, on
# the nets that repair may not pad
proc macro_hold {group} {
    set least 1e9
    foreach macro $group {
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
            if {![[$iterm getNet] isDoNotTouch]} continue
            set slack [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] slack_min]
            if {$slack < $least} { set least $slack }
        }
    }
    return $least
}
# The schedule's measure: how far the group may still be delayed, the lesser
# of its lead over the target and its hold slack over the margin
proc schedule_gap {index group} {
    expr {min([macro_lead $index $group] - $::macro_advance, [macro_hold $group] - $::macro_hold_margin)}
}
foreach entry $macro_groups {
    lassign $entry index name driver
    set group [group_macros $driver]
    set climb [$db_block findInst clock_climb_$name]
    set feed [[[$climb findITerm A] getNet] getFirstOutput]
    set feed_x [lindex [[$feed getInst] getLocation] 0]
    set start_x [lindex [$climb getLocation] 0]
    set away [expr {$start_x >= $feed_x ? 1 : -1}]
    set gap [schedule_gap $index $group]
    set moved 0
    # Regula falsi between the last place short of the target and the last
    # past it, once both are known; before that, a step by the last slope
    set ahead_moved 0
    set ahead_gap $gap
    set behind_moved ""
    set slope [expr {0.3 / $dbu}]
    set step 0
    while {($moved == 0 ? $gap : abs($gap)) > $schedule_tolerance && [incr step] <= $balance_steps} {
        if {$behind_moved eq ""} {
            set guess [expr {$moved + $gap / $slope}]
        } else {
            set guess [expr {$ahead_moved + $ahead_gap * ($behind_moved - $ahead_moved) / double($ahead_gap - $behind_gap)}]
        }
        set guess [expr {min(max($guess, 0), 120.0 * $dbu)}]
        $climb setPlacementStatus PLACED
        $climb setLocation [expr {$start_x + $away * round($guess / $site_width) * $site_width}] \
            [lindex [$climb getLocation] 1]
        detailed_placement
        $climb setPlacementStatus FIRM
        estimate_parasitics -placement
        set new_moved [expr {abs([lindex [$climb getLocation] 0] - $start_x)}]
        set new_gap [schedule_gap $index $group]
        puts [format "clock: tile %d, branch %s climb %.1f um off, %.1f ps to go" $index $name [microns $new_moved] $new_gap]
        if {$new_moved == $moved} break
        if {$behind_moved eq "" && $new_gap != $gap} {
            set slope [expr {($gap - $new_gap) / double($new_moved - $moved)}]
            if {$slope <= 0} { set slope [expr {0.3 / $dbu}] }
        }
        if {$new_gap > 0} {
            set ahead_moved $new_moved
            set ahead_gap $new_gap
        } else {
            set behind_moved $new_moved
            set behind_gap $new_gap
        }
        set moved $new_moved
        set gap $new_gap
    }
    # A place past the target is taken back to the last one short of it
    if {$gap < -$schedule_tolerance} {
        $climb setPlacementStatus PLACED
        $climb setLocation [expr {$start_x + $away * $ahead_moved}] [lindex [$climb getLocation] 1]
        detailed_placement
        $climb setPlacementStatus FIRM
        estimate_parasitics -placement
        set moved [expr {abs([lindex [$climb getLocation] 0] - $start_x)}]
    }
    set lead [macro_lead $index $group]
    set hold [macro_hold $group]
    set hold_text [expr {$hold < 1e6 ? [format "least hold %.1f ps" $hold] : "no net that repair may not pad"}]
    puts [format "clock: tile %d, branch %s macros %.1f ps ahead of its registers, %s, climb moved %.1f um" \
        $index $name $lead $hold_text [microns $moved]]
}

}
set script [string cat [string range $script 0 [expr {$schedule_start - 1}]] $macro_schedule \
    [string range $script $schedule_end end]]

# Report the leaves again after repair, before the stage is saved
set save_text "report_stage 4_cts\n"
set save_at [string first $save_text $script]
if {$save_at < 0} {
    error "$release_stage: the end of the stage was not found"
}
set script [string cat [string range $script 0 [expr {$save_at - 1}]] "report_leaves repaired\n" \
    [string range $script $save_at end]]
eval $script
