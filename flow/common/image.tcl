# Picture of a placed block

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_def $::env(FLOW_DEF)

# Show cell density in 2 um bins, with the regions, pins and flop groups over it;
# every cell outline would make the picture several times larger
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Highlight the flops at the ports: bus, west stream, east stream, row buffers
source flow/common/port_flops.tcl
foreach pattern {result_bus_* site_in_* site_out_* rowbuf_*} group {0 1 2 3} {
    set flops [port_flops $pattern]
    puts "image: [llength $flops] flops at $pattern"
    foreach inst $flops {
        gui::highlight_inst [$inst getName] $group
    }
}

# Highlight the spare clusters
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 4
        incr spares
    }
}
puts "image: $spares spare cells"

# Frame the die; the offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set frame [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::fit
save_image -area $frame -width 800 $::env(FLOW_IMAGE)
exit
