# Abacus-LBM top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $::env(FLOW_DEF)

# Draw cells and blocks; leave out the supply mesh, taps and pin shapes. Cells
# are drawn only where a row is a pixel tall or more.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
    -display_option {{Shape Types/Pins} false} -display_option {Misc/Instances/Names true} \
    -display_option {Layers/M6 false} \
    $::env(FLOW_IMAGE)
puts "picture written to $::env(FLOW_IMAGE)"
