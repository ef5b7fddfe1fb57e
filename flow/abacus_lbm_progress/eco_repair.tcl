# Run-progress ECO: timing repair on the routed wires

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage
source flow/abacus_lbm_progress/eco_common.tcl
load_new_names

# Time both modes at both corners on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_6_eco_routed.spef
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
read_spef $build/5_6_eco_routed.spef

# Paths into the new registers and the registers behind the new gates
proc new_endpoints {} {
    global db_block new_names
    set pins {}
    foreach inst [$db_block getInsts] {
        if {![is_new $inst] && ![string match "*.ahb_rdata*" [$inst getName]] && ![string match "*.ahb_readyout\$*" [$inst getName]] && ![string match "*.ahb_resp\$*" [$inst getName]]} continue
        set d [$inst findITerm D]
        if {$d eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == D"]
    }
    return $pins
}
proc first_slack {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} { return "none" }
    return [tcl::mathfunc::min {*}[lmap {all slack} $slacks { set slack }]]
}
proc report_new_paths {label} {
    set endpoints [new_endpoints]
    set line "eco $label: [llength $endpoints] new and changed endpoints"
    foreach {scene delay} {func_SS max shift_SS max func_FF min shift_FF min} {
        set file $::reports/5_6_eco_${label}_${scene}_$delay.rpt
        report_checks -scenes $scene -path_delay $delay -to $endpoints -group_path_count 5 -digits 1 > $file
        append line [format ", %s %s %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] [first_slack $file]]
        puts [format "eco %s %s: design %s %.1f ps" $label $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
            [sta::worst_slack -$delay -scene $scene]]
    }
    puts $line
}
report_new_paths before

# Repair with new cells and new sizes of new cells only: the start cells are
# kept as they are, and the repairs are legalized among them
set start_cells {}
foreach inst [$db_block getInsts] {
    if {[is_new $inst] || [is_fill $inst]} continue
    if {[string match "CORE*" [[$inst getMaster] getType]]} { lappend start_cells [sta::db_inst_to_sta $inst] }
}
set_dont_touch $start_cells
set start_nets {}
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set kept 1
    foreach iterm [$net getITerms] {
        if {[is_new [$iterm getInst]]} {
            set kept 0
            break
        }
    }
    if {$kept} { lappend start_nets [sta::db_net_to_sta $net] }
}
set_dont_touch $start_nets
puts "eco repair: [llength $start_cells] start cells and [llength $start_nets] start nets kept as they are"
set before {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set fill [lift_fill]
set status [lock_start_cells]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 12
# Hold may also need a buffer on a start net: a new sink on a leaf net moves
# that leaf's clock by a few ps, and a scan step out of a new flop ends on a
# start flop. Only the nets into endpoints under the margin are opened to
# repair; opening every start net let repair put 2,231 buffers on 27
# endpoints. Such buffers are new cells, and no start cell moves.
set opened {}
foreach scene {func_FF shift_FF} {
    set file $reports/5_6_eco_hold_endpoints_$scene.rpt
    report_checks -scenes $scene -path_delay min -slack_max 10 -group_path_count 1000 -format end > $file
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+/(?:D|SI|SE)) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> pin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net]} { dict set opened [get_full_name $net] $net }
    }
    close $stream
}
if {[dict size $opened]} { unset_dont_touch [dict values $opened] }
puts "eco repair: [dict size $opened] start nets into endpoints under the hold margin opened to repair"
repair_timing -hold -hold_margin 10
set repairs 0
foreach inst [$db_block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    dict set new_names [$inst getName] 1
    $inst setPlacementStatus PLACED
    incr repairs
}
puts "eco repair: $repairs cells added"

# Every start cell keeps its master and its place
set changed {}
foreach inst [$db_block getInsts] {
    if {[is_new $inst] || [is_fill $inst] || ![dict exists $before [$inst getName]]} continue
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed "[$inst getName] [dict get $before [$inst getName]] -> [[$inst getMaster] getName] [$inst getLocation]"
    }
}
if {[llength $changed]} { error "repair changed [llength $changed] start cells: [lrange $changed 0 9]" }
report_new_paths after
detailed_placement
unlock_start_cells $status
global_route -end_incremental
restore_fill $fill [fill_masters]
check_placement -verbose

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_6_eco_repair_drc.rpt -verbose 1
route_until_clean $reports/5_6_eco_repair_drc.rpt
check_antennas -report_file $reports/5_6_eco_antenna.rpt

save_new_names
save_stage 5_6_eco_repair
