# Run-progress ECO picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $::env(FLOW_DEF)

# Mark the cells that the start layout does not hold
set start {}
set stream [open $::env(START_DEF)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*- (\S+) \S+ .*\+ (PLACED|FIXED) } $line -> name]} { dict set start $name 1 }
}
close $stream
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    gui::highlight_inst [$inst getName] 1
    incr marked
}
puts "picture: $marked new cells marked"

# Frame the new registers of the run control and the configuration registers,
# which share the middle pockets, with 10 um round them
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    if {![regexp {^u_(run_control|config)\.} [$inst getName]]} continue
    set cell [$inst getBBox]
    if {![llength $box]} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
            [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
}
if {![llength $box]} { error "no new register of the run control or the configuration registers" }
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [lindex $box 0] - 10 * $dbu)}] [expr {max([$die yMin], [lindex $box 1] - 10 * $dbu)}] \
    [expr {min([$die xMax], [lindex $box 2] + 10 * $dbu)}] [expr {min([$die yMax], [lindex $box 3] + 10 * $dbu)}]]
set area [lmap value $area { expr {double($value) / $dbu} }]
puts "picture: frame $area um"

# Show the cells alone: the wires and the mesh would hide the new cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::fit
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(FLOW_IMAGE)
puts "picture written to $::env(FLOW_IMAGE)"
exit
