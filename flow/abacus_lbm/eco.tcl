# Abacus-LBM top timing ECO

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage

# Time both modes at both corners on the routed wires, with port budgets from
# the tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef
report_worst_slack -max
report_worst_slack -min

# Mend slew, then setup, then hold, in an incremental route. Sign-off's
# extraction read the routed top 9 ps worse than this one for setup into the
# writer's entry gate, which a setup margin of 5 ps left short. Hold margins of
# 14 and 20 ps put so many buffers into the strip that the route there no
# longer closed, so hold keeps its 10 ps.
remove_fillers
global_route -start_incremental
# Mend slew by giving the drivers of the nets over their limit the strongest
# buffer of their kind. repair_design on the routed wires split about a
# thousand nets that it took for long and moved the first tile's
# configuration paths 230 ps past the clock; the routed wires break the slew
# limit on about thirty nets only.
proc slew_violators {} {
    set drivers {}
    foreach scene {func_SS shift_SS} {
        report_check_types -scenes $scene -max_slew -violators -digits 1 > $::reports/5_3_eco_slew_$scene.rpt
        set stream [open $::reports/5_3_eco_slew_$scene.rpt]
        set lines [split [read $stream] "\n"]
        close $stream
        foreach line $lines {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    dict keys $drivers
}
set resized 0
foreach name [slew_violators] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {![regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind suffix]} continue
    set strongest [expr {$kind eq "BUF" ? "BUFx12f" : "INVx11"}]_$suffix
    set master [[ord::get_db] findMaster $strongest]
    if {$master eq "NULL" || $master eq [$inst getMaster]} continue
    $inst swapMaster $master
    incr resized
}
puts "eco: $resized drivers of nets over the slew limit made strongest"

repair_timing -setup -setup_margin 12
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# Fill and route the touched nets again
set fillers {}
foreach vt $::env(FLOW_VTS) {
    set suffix _ASAP7_75t_[string map {VT ""} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers $cell$suffix
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/5_3_eco_drc.rpt -verbose 1

# Route again while violations remain, twice at most
proc route_violations {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}
for {set pass 2} {$pass <= 3 && [route_violations $reports/5_3_eco_drc.rpt] > 0} {incr pass} {
    puts "route: pass $pass after [route_violations $reports/5_3_eco_drc.rpt] violations"
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}
puts "route: [route_violations $reports/5_3_eco_drc.rpt] violations left"

save_stage 5_3_eco
