# Picture of a routed block

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_def $::env(FLOW_DEF)

# Show the wires on M4 to M6 without the cells; the supply straps would cover
# them, and the lower layers make the picture several times larger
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
save_image -area $frame -width 600 $::env(FLOW_IMAGE)
puts "image: $::env(FLOW_IMAGE)"
exit
