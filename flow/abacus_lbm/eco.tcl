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

# Bring the read stream's input registers back within the port-skew bound,
# on the routed wires. The tree's estimate put them 40.3 ps ahead of the mean
# arrival at the top's registers, and routed they stood 51.3 ps ahead, against
# the 47 ps that sign-off allows. Delay buffers go ahead of the tap that clocks
# their gates, as many as the routed lead needs over the target.
set lead_target 35.0
set lead_limit 40.0
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sinks [concat $sinks [sinks_below [$output getNet]]]
                }
            }
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}
set tap [[ord::get_db_block] findInst clock_early_inputs]
if {$tap eq "NULL"} { error "no clock tap of the read stream's input registers" }
set early_pins [sinks_below [[$tap findITerm Y] getNet]]
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { lappend register_pins [get_full_name $pin] }
}
proc routed_lead {} {
    expr {[mean_arrival $::register_pins] - [mean_arrival $::early_pins]}
}
set lead [routed_lead]
puts [format "eco: %d input registers %.1f ps ahead of the mean of %d registers" [llength $early_pins] $lead [llength $register_pins]]
if {$lead > $lead_limit} {
    set location [lmap value [$tap getLocation] { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]
    set before [mean_arrival $early_pins]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [$tap getName]/A] -location $location \
        -buffer_name clock_early_delay -net_name clock_early_delay_output
    set step [expr {max([mean_arrival $early_pins] - $before, 5.0)}]
    set count [expr {min(int(ceil(($lead - $lead_target) / $step)), 6)}]
    for {set k 1} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [$tap getName]/A] -location $location \
            -buffer_name clock_early_delay -net_name clock_early_delay_output
    }
    puts [format "eco: %d delay buffers of about %.1f ps ahead of the tap" $count $step]
}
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
set strong {}
foreach name [slew_violators] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {![regexp {^(BUF|INV)x(\d*)[0-9a-z]*_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind drive suffix]} continue
    # Leave a driver that is already as strong, such as a clock tree's
    # BUFx16f: swapped to BUFx12f, one writer branch's root left 180 ps of
    # transition at two leaf buffers 74 um away
    if {$drive ne "" && $drive >= ($kind eq "BUF" ? 12 : 11)} {
        lappend strong $inst
        continue
    }
    set strongest [expr {$kind eq "BUF" ? "BUFx12f" : "INVx11"}]_$suffix
    set master [[ord::get_db] findMaster $strongest]
    if {$master eq "NULL" || $master eq [$inst getMaster]} continue
    $inst swapMaster $master
    incr resized
}
puts "eco: $resized drivers of nets over the slew limit made strongest"

# Where the driver is already the strongest, put a repeater of its own kind
# beside the loads in the far half of its net, and reach it by one plain wire
# without the tree's wide spacing. One writer branch's root, whose routed
# wire to two leaf buffers 74 um away across the writer's macros ran 306 um,
# left 176 ps of transition at them; a repeater halfway was legalized back
# beside the root, between the macros.
set repeated 0
foreach inst $strong {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    lassign [$inst getLocation] x0 y0
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $loads]} continue
    set reach [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 0 }]]
    set far [lmap load $loads { if {[lindex $load 0] <= $reach / 2} continue; set load }]
    set xs [lmap load $far { lindex $load 1 }]
    set ys [lmap load $far { lindex $load 2 }]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / [[ord::get_db_block] getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $far { lindex $load 3 }] \
        -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_output
    set net [$output getNet]
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr repeated
}
puts "eco: $repeated nets over the slew limit with the strongest driver repeated beside their far loads"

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
