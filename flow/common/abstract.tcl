# Views of a block for the level above

source flow/common/setup.tcl

# Time the routed block on its extracted wires, with the clock through its tree
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/abstract/${block}_[string tolower $corner].spef
read_spef $build/abstract/${block}_[string tolower $corner].spef

# One corner a session, so that no view takes another corner's delays
write_timing_model -library_name ${block}_[string tolower $corner] $::env(FLOW_VIEW)
puts "abstract: [file tail $::env(FLOW_VIEW)] for corner $corner"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_VIEW)]/$block.lef
    puts "abstract: $block.lef"
}
