# Abacus-LBM top and tiles, flat, at one corner

set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
puts "flat: corner $corner"

# Kit cells of the corner in both thresholds, and the macros' typical view
foreach vt $::env(FLOW_VTS) {
    foreach file [glob $::env(FLOW_LIB)/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib] {
        if {[string match *_SEQ_* $file] && $vt ne [lindex $::env(FLOW_VTS) 0]} continue
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Netlists: the tile's module stands for each tile instance of the top
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier abacus_lbm
puts "flat: linked [llength [get_cells -hier *]] instances"

# Constraints after the tree, and each level's extracted wires
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == collide_tile" *] { get_full_name $cell }]]
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
    puts "flat: $tile parasitics read"
}
if {[llength $tiles] != 8} {
    error "found [llength $tiles] tiles, not 8"
}
