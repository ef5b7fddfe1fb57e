# Abacus-LBM top corners and modes

# Read the fast corner beside the slow one: the kit's cells, the tile's view
# and the macros' typical view, which stands for both
read_level_liberty SS
set fast_liberty [lmap file $liberty { string map {_SS_ _FF_} $file }]
foreach file $fast_liberty {
    read_liberty $file
}
read_liberty $::env(TILE_VIEWS)/collide_tile_ff.lib
set macro_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
set slow_scene_liberty [concat $liberty [list $::env(TILE_VIEWS)/collide_tile_ss.lib $macro_liberty]]
set fast_scene_liberty [concat $fast_liberty [list $::env(TILE_VIEWS)/collide_tile_ff.lib $macro_liberty]]

# Time the functional and shift modes at both corners
proc load_modes {} {
    set_mode func
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    if {[llength [sta::scenes]] < 4} {
        define_scene func_SS -mode func -liberty $::slow_scene_liberty
        define_scene func_FF -mode func -liberty $::fast_scene_liberty
        define_scene shift_SS -mode shift -liberty $::slow_scene_liberty
        define_scene shift_FF -mode shift -liberty $::fast_scene_liberty
    }
}
