# Abacus-LBM routed top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $::env(FLOW_DEF)

# Show the signal wires on M4 to M7; the supply mesh, the cells and the lower
# layers would hide the wiring
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible false
foreach layer {M1 M2 M3 V1 V2 V3} {
    gui::set_display_controls "Layers/$layer" visible false
}

# Mark the spare clusters
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
        incr spares
    }
}
puts "picture: $spares spare cells marked"

# Frame the die; the offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set frame [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::fit
save_image -area $frame -width $::env(IMAGE_WIDTH) $::env(FLOW_IMAGE)
puts "picture written to $::env(FLOW_IMAGE)"
exit
