# Abacus-LBM top clock tree

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage
load_modes

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Buffer the ports, so that each switching port sees one cell. scan_en is held
# by case analysis, which buffer_ports skips. Keep the port buffers through
# later repairs, which otherwise take some of them out again. On 556 outputs
# the port buffer stands in series with one that placement put there; buffered
# before global placement, the ports changed the placement, and the top came
# out with 1,100 more cells (runs/abacus_lbm.rst).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_enable_port -net_name scan_enable_port_output
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "clock: $port_buffers port buffers kept"
detailed_placement
estimate_parasitics -placement

# Estimate the tree on M5, whose wires have a third of the resistance that the
# kit's clock estimate assumes, and route it on M4 to M7
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$max_routing_layer

# Take the tiles and the row-buffer macros off the core clock. The tiles get a
# trunk of their own, and the macros a branch of each tile's trunk, because the
# tree builder would clock the macros far ahead of the registers.
set tiles {}
set macros {}
foreach inst [$db_block getInsts] {
    switch [[$inst getMaster] getName] {
        collide_tile { lappend tiles $inst }
        fakeregfile_128x64 { lappend macros $inst }
    }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
foreach tile $tiles {
    [$tile findITerm core_clk] disconnect
}
foreach macro $macros {
    foreach pin {rclk wclk} { [$macro findITerm $pin] disconnect }
}
puts "clock: [llength $tiles] tiles and [llength $macros] macros taken off core_clk"

# Register trees of both clocks, in LVT buffers
set register_skew 30
set clock_slew 50
foreach hook $::env(FLOW_HOOKS) {
    source $hook
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}[clock_tree_bounds $register_skew $clock_slew]
set core_port [[$db_block findBTerm core_clk] getNet]
set register_root [lindex [lmap iterm [$core_port getITerms] { $iterm getInst }] 0]
puts "clock: register tree of core_clk from [$register_root getName]"

# A clock buffer at x y in microns, driven by a net, with a new net on its output
proc clock_buffer {name master x y input} {
    global db_block dbu trunk_cells
    set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $db_block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$db_block findNet VDD]
    [$inst findITerm VSS] connect [$db_block findNet VSS]
    lappend trunk_cells $inst
    return $output
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Trunk: from the port along the strip, halving at each level, to a leaf
# buffer under each tile's clock pin. Every tile's pin sits at the same offset,
# so equal halves give equal wires.
set trunk_cells {}
set trunk_y 1.62
set pin_x {}
foreach tile $tiles {
    set box [[$tile findITerm core_clk] getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middle [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set trunk_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx6f_ASAP7_75t_L
set root [clock_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $middle $trunk_y $core_port]
set half_width [expr {([lindex $pin_x 4] - [lindex $pin_x 0]) / 2}]
foreach side {west east} sign {-1 1} {
    set x [expr {$middle + $sign * $half_width / 2}]
    set repeated [clock_buffer clock_trunk_$side $trunk_buffer $x $trunk_y $root]
    set quarter($side) [clock_buffer clock_trunk_${side}_half $trunk_buffer \
        [expr {$middle + $sign * $half_width}] $trunk_y $repeated]
}
set leaves {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign $pair a b
    set side [expr {$a < 4 ? "west" : "east"}]
    set x [expr {([lindex $pin_x $a] + [lindex $pin_x $b]) / 2}]
    set branch [clock_buffer clock_trunk_tiles_$a$b $trunk_buffer $x $trunk_y $quarter($side)]
    foreach index $pair {
        set leaf [clock_buffer clock_tile_$index $leaf_buffer [lindex $pin_x $index] $trunk_y $branch]
        [[lindex $tiles $index] findITerm core_clk] connect $leaf
        dict set branch_of $index $branch
    }
}

# Macro branches: beside each tile's leaf in the strip, a buffer of the
# branch drives a climb over the tile to a buffer below the tile's macros.
# Without the one in the strip, the branch buffer drove the climb itself, and
# the last tile's climb, 74 um up and 34 um along the band, reached the upper
# buffer at 102 ps against the 94 ps limit; with the upper one left out, the
# climb went on to the last tile's six macro buffers and reached them at
# 131 ps. Over the last tile the writer's three macros get a climb of their
# own, beside their pin edges: on one climb with the tile's own three, all six
# came 24 ps ahead of the tile's registers, where the others came 54 ps ahead,
# and hold into them missed at FF. Each macro's two clock pins, at the top of
# its pin edge, take 50 fF, so every macro gets a buffer of its own in the
# channel beside them, and all macros see the same load.
set macro_groups {}
set macro_gap 1.08
set band_bottom [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] yMin }]]
set channel_dbu [expr {round(2.0 * $dbu)}]
set halo_dbu [expr {round(1.1 * $dbu)}]
proc macro_buffer_x {macro} {
    global halo_dbu dbu
    set box [$macro getBBox]
    set pin_box [[$macro findITerm wclk] getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        return [expr {[$box xMin] - $halo_dbu - round(0.5 * $dbu)}]
    }
    return [expr {[$box xMax] + $halo_dbu}]
}
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set tile_box [[lindex $tiles $index] getBBox]
    set own {}
    set writer {}
    foreach macro $macros {
        set box [$macro getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < [$tile_box xMin] - $channel_dbu || $centre >= [$tile_box xMax] + $channel_dbu} continue
        if {[string match u_writer* [$macro getName]]} { lappend writer $macro } else { lappend own $macro }
    }
    foreach name [list $index w] members [list $own $writer] {
        if {![llength $members]} continue
        if {$name eq "w"} {
            set x [microns [expr {[tcl::mathop::+ {*}[lmap macro $members { macro_buffer_x $macro }]] / [llength $members]}]]
        } else {
            set x [lindex $pin_x $index]
        }
        if {$name eq $index && [llength $writer]} {
            # The last tile's own macros stand packed, with under a micron of
            # row between their halos, so an upper buffer at the tile's clock
            # pin was placed 34 um east, past the writer's macros, and its
            # macros came 27 ps ahead of the tile's registers against 54 ps
            # for the other tiles; without an upper buffer the climb reached
            # their buffers at 101 ps. Both stand in the gap west of them.
            set west [tcl::mathfunc::min {*}[lmap macro $members { [$macro getBBox] xMin }]]
            set neighbour [tcl::mathfunc::max {*}[lmap macro $macros {
                expr {[[$macro getBBox] xMax] < $west ? [[$macro getBBox] xMax] : 0} }]]
            set x [microns [expr {($west + $neighbour) / 2}]]
        }
        set climb_driver [clock_buffer clock_climb_$name BUFx16f_ASAP7_75t_L $x \
            [expr {$trunk_y + 0.54}] [dict get $branch_of $index]]
        set climb [clock_buffer clock_macros_$name BUFx16f_ASAP7_75t_L $x \
            [expr {[microns $band_bottom] - $macro_gap}] $climb_driver]
        foreach macro $members {
            set pin_box [[$macro findITerm wclk] getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set macro_net [clock_buffer clock_macro_[string map {\\ {} [ _ ] _ . _} [$macro getName]] BUFx12f_ASAP7_75t_L \
                [microns [macro_buffer_x $macro]] [microns $pin_y] $climb]
            foreach pin {rclk wclk} { [$macro findITerm $pin] connect $macro_net }
        }
        lappend macro_groups [list $index $name [$db_block findInst clock_macros_$name]]
        puts "clock: tile $index, branch $name clocks [llength $members] macros"
    }
}
set unclocked [llength [lmap macro $macros { if {[[$macro findITerm wclk] getNet] ne "NULL"} continue; set macro }]]
if {$unclocked} { error "$unclocked macros have no clock branch" }

# Legalize the new buffers and hold them where they stand
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Insertion delay of the tiles, by their Liberty: mean of the shortest and
# longest tree path at the slew on the clock pin
proc liberty_table {file pin kind} {
    set text [read [set stream [open $file]]]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    set at [string first "timing_type : $kind;" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $text -> template values
    regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    list [split $index ,] [split $values ,]
}

proc interpolate {table x} {
    lassign $table index values
    for {set k 1} {$k < [llength $index] - 1 && $x > [lindex $index $k]} {incr k} {}
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set tile_liberty $::env(TILE_VIEWS)/collide_tile_[string tolower $corner].lib
set shortest [liberty_table $tile_liberty core_clk min_clock_tree_path]
set longest [liberty_table $tile_liberty core_clk max_clock_tree_path]

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc tile_arrivals {} {
    global tiles shortest longest
    set result {}
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/core_clk]
        set slew [get_property $pin slew_max_rise]
        set at [get_property $pin arrival_max_rise]
        lappend result [list [expr {$at + [interpolate $shortest $slew]}] [expr {$at + [interpolate $longest $slew]}]]
    }
    return $result
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_pins {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} { lappend pins $pin }
    }
    return $pins
}

proc register_arrivals {} {
    lmap pin [register_pins] { get_property $pin arrival_max_rise }
}

proc macro_arrivals {macros} {
    set result {}
    foreach macro $macros {
        foreach pin {rclk wclk} { lappend result [arrival [$macro getName]/$pin] }
    }
    return $result
}

proc tile_mean {} {
    mean [lmap pair [tile_arrivals] { mean $pair }]
}

# Clock the read stream's input registers ahead of the others. The port
# budgets count from the mean arrival over the top's registers, and at FF the
# slot registers took their clock 25 ps after the budgets' reference pin, with
# the derates' 20 ps on top: 1,115 hold buffers padded the 256 data bits
# (runs/abacus_lbm_cells.rst). Their gates now hang on an earlier node of the
# register tree, with delay buffers where the lead overshoots input_advance at
# SS. The registers that they feed had 37 ps of hold slack at FF, more than
# the lead takes from them, and a port register may stand 47 ps off the mean.
set input_advance 35
set delay_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 8

# Find the gates of the registers behind the read stream's data ports
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set early_gates {}
foreach bterm [$db_block getBTerms] {
    if {![string match {s_axis_tdata*} [$bterm getName]]} continue
    foreach load [loads_through_buffers [$bterm getNet]] {
        set clock [[$load getInst] findITerm CLK]
        if {$clock eq "NULL"} continue
        set driver [[$clock getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]] && $gate ni $early_gates} { lappend early_gates $gate }
    }
}
if {![llength $early_gates]} { error "no clock gate found behind the read stream's data inputs" }

proc gated_pins {gates} {
    set pins {}
    foreach pin [register_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            if {[$driver getInst] in $gates} { lappend pins $pin; break }
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return $pins
}
set early_pins [gated_pins $early_gates]
proc early_lead {} {
    global early_pins
    expr {[mean [register_arrivals]] - [mean [lmap pin $early_pins { get_property $pin arrival_max_rise }]]}
}

# Tap the tree above the gates: a buffer midway between the gates and the
# driver of one node of their path after another, upwards, takes the clock
# until the registers lead the mean by the target. Beside the gates, the
# buffer left the tap's wire long enough for a transition of 105 ps at its
# input. Beside the node's driver, it reached the same lead only from the
# root, and the tree's balance then cost 800 more hold buffers.
set xs [lmap gate $early_gates { lindex [$gate getLocation] 0 }]
set ys [lmap gate $early_gates { lindex [$gate getLocation] 1 }]
set gates_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set gates_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set path {}
set net [[[lindex $early_gates 0] findITerm CLK] getNet]
while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
}
if {![llength $path]} { error "the read stream's gates hang on no clock buffer" }
set early_net [clock_buffer clock_early_inputs BUFx16f_ASAP7_75t_L 0 0 [lindex $path 0]]
set early_driver [$db_block findInst clock_early_inputs]
foreach gate $early_gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $early_net
}
foreach tap $path {
    [$early_driver findITerm A] disconnect
    [$early_driver findITerm A] connect $tap
    lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
    $early_driver setLocation [expr {($tap_x + $gates_x) / 2}] [expr {($tap_y + $gates_y) / 2}]
    estimate_parasitics -placement
    puts [format "clock: %d input gates on %s, %d registers %.1f ps ahead of the mean" \
        [llength $early_gates] [$tap getName] [llength $early_pins] [early_lead]]
    if {[early_lead] >= $input_advance - $balance_tolerance} break
}

# Repeat the tap's wire halfway to the gates where it runs long. Tapped at
# the root, the buffer midway was legalized into the rows under the band, 171 um
# from the gates, and their clock pins saw 124 ps of transition against the
# limit of 94 ps. The wire runs along those rows and then down the west margin,
# so the repeater stands halfway along that path, once the tap is legal.
set tap_reach 50.0
detailed_placement
lassign [$early_driver getLocation] tap_x tap_y
set along [expr {abs($tap_x - $gates_x)}]
set down [expr {abs($tap_y - $gates_y)}]
set tap_length [microns [expr {$along + $down}]]
if {$tap_length > $tap_reach} {
    set half [expr {($along + $down) / 2.0}]
    if {$half <= $along} {
        set repeater_x [expr {$tap_x + ($gates_x > $tap_x ? $half : -$half)}]
        set repeater_y $tap_y
    } else {
        set repeater_x $gates_x
        set repeater_y [expr {$tap_y + ($gates_y > $tap_y ? 1 : -1) * ($half - $along)}]
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins [lmap gate $early_gates { format %s/CLK [$gate getName] }] \
        -location [list [microns $repeater_x] [microns $repeater_y]] \
        -buffer_name clock_early_repeater -net_name clock_early_repeater_output
    lappend trunk_cells [[[[[lindex $early_gates 0] findITerm CLK] getNet] getFirstOutput] getInst]
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock: tap %.1f um from the gates, repeated halfway, registers %.1f ps ahead of the mean" \
        $tap_length [early_lead]]
}

# Delay the tap until the lead is down to the target
set step 0
while {[early_lead] > $input_advance + $balance_tolerance && $step < 20} {
    incr step
    set location [lmap value [$early_driver getLocation] { microns $value }]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [$early_driver getName]/A] \
        -location $location -buffer_name clock_early_delay -net_name clock_early_delay_output
    lappend trunk_cells [[[[$early_driver findITerm A] getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
}
puts [format "clock: input registers %.1f ps ahead of the mean after %d delay buffers" [early_lead] $step]

# Balance the register tree against the tiles' registers: delay whichever
# side comes first by buffers ahead of it, one at a time. A delay buffer takes
# about 20 ps, more than the tolerance either side, so a buffer that leaves
# the gap no smaller comes out again and the balance ends. Without that, the
# gap swung between -9 and +10 ps for all twelve steps, both sides took six
# buffers, and every core register's clock came about 125 ps later.
set balance_steps 12
set fabric_steps 30
set step 0
while {1} {
    set gap [expr {[tile_mean] - [mean [register_arrivals]]}]
    puts [format "clock: tiles' registers %.1f ps after the top's" $gap]
    if {abs($gap) < $balance_tolerance || [incr step] > $balance_steps} break
    if {$gap > 0} {
        set load [$register_root findITerm A]
    } else {
        set load [[$db_block findInst clock_trunk_root] findITerm A]
    }
    set driver [$load getInst]
    set location [lmap value [$driver getLocation] { microns $value }]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [$driver getName]/A] \
        -location $location -buffer_name clock_balance -net_name clock_balance_output
    set delay [[[$load getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    set after [expr {[tile_mean] - [mean [register_arrivals]]}]
    if {abs($after) >= abs($gap)} {
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        $load disconnect
        $load connect $input
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        puts [format "clock: a further delay buffer would leave the tiles' registers %.1f ps after the top's; balance ends" $after]
        break
    }
    lappend trunk_cells $delay
}

# Balance the fabric tree against the core registers, since in shift mode
# both ports carry the one shift clock and their registers meet at the
# crossings' flops
set fabric_root [lindex [lmap iterm [[[$db_block findBTerm fabric_clk] getNet] getITerms] { $iterm getInst }] 0]
set step 0
while {1} {
    set fabric [lmap pin [all_registers -clock fabric_clk -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
    set gap [expr {[mean [register_arrivals]] - [mean $fabric]}]
    puts [format "clock: core registers %.1f ps after the fabric registers" $gap]
    if {$gap < $balance_tolerance || [incr step] > $fabric_steps} break
    set load [$fabric_root findITerm A]
    set location [lmap value [$fabric_root getLocation] { microns $value }]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [$fabric_root getName]/A] \
        -location $location -buffer_name clock_fabric_delay -net_name clock_fabric_delay_output
    set fabric_root [[[$load getNet] getFirstOutput] getInst]
    lappend trunk_cells $fabric_root
    estimate_parasitics -placement
}

# Schedule each tile's macros ahead of its registers by the macros' hold
set macro_advance 50
foreach entry $macro_groups {
    lassign $entry index name driver
    set group {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "wclk"} { lappend group [$load getInst] }
        }
    }
    set target [expr {[mean [lindex [tile_arrivals] $index]] - $macro_advance}]
    set step 0
    while {1} {
        set gap [expr {$target - [mean [macro_arrivals $group]]}]
        if {$gap < $balance_tolerance || [incr step] > $balance_steps} break
        set location [lmap value [$driver getLocation] { microns $value }]
        insert_buffer -buffer_cell $delay_buffer -load_pins [list [$driver getName]/A] \
            -location $location -buffer_name clock_macros_${name}_delay -net_name clock_macros_${name}_delay_output
        set delay [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        estimate_parasitics -placement
        # A delay buffer takes about 20 ps, more than the tolerance either side:
        # take it out again where it leaves the macros further from their lead
        # than they were. One that stayed took the last tile's macros to 37 ps
        # ahead, and hold into them 2.1 ps short at FF.
        set after [expr {$target - [mean [macro_arrivals $group]]}]
        if {-$after > $gap} {
            set input [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $input
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        lappend trunk_cells $delay
    }
    puts [format "clock: tile %d, branch %s macros %.1f ps ahead of its registers" $index $name \
        [expr {[mean [lindex [tile_arrivals] $index]] - [mean [macro_arrivals $group]]}]]
}

# Keep repair off the trunk and the branches
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}

# Spread of the arrivals over every register and macro clock pin of core_clk,
# with the tiles' registers at their pins plus the Liberty's tree paths
proc report_spread {label} {
    global macros
    set registers [register_arrivals]
    set tile_ends [join [tile_arrivals]]
    set macro_ends [macro_arrivals $macros]
    set all [concat $registers $tile_ends $macro_ends]
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "clock %s: top registers %.1f to %.1f, tiles' registers %.1f to %.1f, macros %.1f to %.1f, spread %.1f ps" \
        $label [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [tcl::mathfunc::min {*}$tile_ends] [tcl::mathfunc::max {*}$tile_ends] \
        [tcl::mathfunc::min {*}$macro_ends] [tcl::mathfunc::max {*}$macro_ends] $spread]
}
estimate_parasitics -placement
report_spread built

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with margin at both corners and in both modes
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_spread repaired
report_clock_skew >> $reports/4_cts_skew.rpt
foreach scene {func_SS func_FF shift_SS shift_FF} {
    report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -digits 1 > $reports/4_cts_$scene.rpt
}
report_stage 4_cts
save_stage 4_cts
