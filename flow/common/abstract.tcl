# Views of a block for the level above

source flow/common/setup.tcl
load_stage
estimate_parasitics -placement

# One corner a session, so that no view takes another corner's delays
write_timing_model -library_name ${block}_[string tolower $corner] $::env(FLOW_VIEW)
puts "abstract: [file tail $::env(FLOW_VIEW)] for corner $corner"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_VIEW)]/$block.lef
    puts "abstract: $block.lef"
}
