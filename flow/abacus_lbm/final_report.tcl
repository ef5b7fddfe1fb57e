# Abacus-LBM top final reports

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
set typical_liberty [lmap file $liberty { string map {_SS_ _TT_} $file }]
foreach file $typical_liberty {
    read_liberty $file
}
read_liberty $::env(TILE_VIEWS)/collide_tile_tt.lib
load_stage

# Time both modes on extracted wires, at the corners that sign-off reads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef.partial
set ::clock_tree_built 1
load_modes
define_scene func_TT -mode func -liberty [concat $typical_liberty [list $::env(TILE_VIEWS)/collide_tile_tt.lib $macro_liberty]]
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef.partial

foreach scene {func_SS func_TT func_FF shift_SS shift_FF} {
    report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -digits 1 > $reports/6_final_$scene.rpt
    report_checks -scenes $scene -path_delay min_max -group_path_count 5 -digits 1 >> $reports/6_final_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 >> $reports/6_final_$scene.rpt
    puts [format "stage 6_final %s: setup %.1f ps, hold %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_stage 6_final
file rename -force $build/6_final.spef.partial $build/6_final.spef
