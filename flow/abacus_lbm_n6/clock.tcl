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

# Report the leaves again after repair, before the stage is saved
set save_text "report_stage 4_cts\n"
set save_at [string first $save_text $script]
if {$save_at < 0} {
    error "$release_stage: the end of the stage was not found"
}
set script [string cat [string range $script 0 [expr {$save_at - 1}]] "report_leaves repaired\n" \
    [string range $script $save_at end]]
eval $script
