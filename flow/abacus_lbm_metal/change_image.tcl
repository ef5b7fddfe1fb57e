# Picture of the changed area

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the list's instances and nets
set insts {}
set nets {}
set stream [open $::env(METAL_CONNECTIONS)]
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    lassign $line inst pin before after
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
    foreach net [list $before $after] {
        if {$net ne "-" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
}
close $stream

# Hide the supply mesh and dim the other nets, so that the changed wires stand out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Mark the changed nets in one colour and the list's cells in another; the
# spare cells that the change uses are the list's spare_* instances
foreach net $nets {
    gui::highlight_net $net 0
}
foreach inst $insts {
    gui::highlight_inst $inst [expr {[string match spare_* $inst] ? 1 : 2}]
}
puts "picture: [llength $nets] nets and [llength $insts] cells marked"

# Frame the cells on the changed nets, with a margin of 4 um
set box {}
foreach net $nets {
    foreach iterm [[$block findNet $net] getITerms] {
        set cell [[$iterm getInst] getBBox]
        set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        if {$box eq ""} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
}
set margin [expr {4 * $dbu}]
set frame [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
    [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
puts [format "picture: area %.1f %.1f %.1f %.1f um" {*}$frame]
gui::fit
save_image -area $frame -width $::env(IMAGE_WIDTH) $::env(FLOW_IMAGE)
puts "picture written to $::env(FLOW_IMAGE)"
exit
