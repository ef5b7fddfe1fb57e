# Abacus-LBM top scan stitch

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

# Scan flops of each clock domain
set domain {}
foreach clock {core_clk fabric_clk} {
    set flops_of($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[is_scan_flop [sta::sta_to_db_inst $cell]]} {
            lappend flops_of($clock) $cell
            dict set domain [get_full_name $cell] $clock
        }
    }
    puts "scan stitch: [llength $flops_of($clock)] flops on $clock"
}
set unclocked 0
foreach inst [$db_block getInsts] {
    if {[is_scan_flop $inst]} { incr unclocked }
}
set unclocked [expr {$unclocked - [dict size $domain]}]
if {$unclocked} { error "$unclocked scan flops are on neither clock" }

# Synchronizer pairs: a first stage takes data from a reset port or from the
# other domain and feeds one flop alone, its second stage, on its own clock.
# The second stage follows it in the chain, so that the first stage feeds no
# other flop and no segment ends on it. The run copy's registers take data
# across too, but feed many flops, and a bus output register feeds a port.
set asynchronous_ports {core_rst_n fabric_rst_n}
set second_of {}
foreach clock {core_clk fabric_clk} {
    foreach cell $flops_of($clock) {
        set across 0
        foreach start [get_fanin -to [pin_of $cell D] -startpoints_only -flat] {
            if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
                if {[get_full_name $start] in $asynchronous_ports} { set across 1 }
                continue
            }
            set source [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} { set across 1 }
        }
        if {!$across} continue
        set ends [get_fanout -from [pin_of $cell QN] -endpoints_only -flat]
        if {[llength $ends] != 1} continue
        set next [get_cells -quiet -of_objects [lindex $ends 0]]
        if {![llength $next] || ![dict exists $domain [get_full_name $next]]} continue
        if {[dict get $domain [get_full_name $next]] ne $clock} continue
        dict set second_of [[sta::sta_to_db_inst $cell] getName] [sta::sta_to_db_inst $next]
    }
}
puts "scan stitch: [dict size $second_of] synchronizer first stages kept beside their second stage"
set clock_of {}
foreach clock {core_clk fabric_clk} {
    set flops_of($clock) [lmap cell $flops_of($clock) { sta::sta_to_db_inst $cell }]
    foreach inst $flops_of($clock) { dict set clock_of [$inst getName] $clock }
}

# Order flops in bands a few microns wide, up one band and down the next
proc snake {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [expr {int($x / $band)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc keep_pairs {order} {
    global second_of
    set seconds {}
    dict for {first second} $second_of { dict set seconds [$second getName] 1 }
    set result {}
    foreach inst $order {
        if {[dict exists $seconds [$inst getName]]} continue
        lappend result $inst
        while {[dict exists $second_of [$inst getName]]} {
            set inst [dict get $second_of [$inst getName]]
            lappend result $inst
        }
    }
    return $result
}

# Run an order the way that leaves the shorter wires from the chain's head
# and to its tail
proc orient {order from to} {
    set head [centre [lindex $order 0]]
    set tail [centre [lindex $order end]]
    if {[distance $from $tail] + [distance $head $to] < [distance $from $head] + [distance $tail $to]} {
        return [lreverse $order]
    }
    return $order
}

# Find the first tile: its chain inputs come from no other tile, looking
# through the buffers that placement may have put between tiles
proc driving_inst {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

set first_tiles {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "collide_tile"} continue
    set driver [driving_inst [$inst findITerm {scan_in[0]}]]
    if {$driver eq "" || [[$driver getMaster] getName] ne "collide_tile"} { lappend first_tiles $inst }
}
if {[llength $first_tiles] != 1} { error "[llength $first_tiles] tiles take their chains from outside the cascade" }
set first_tile [lindex $first_tiles 0]
puts "scan stitch: the chains enter the tiles at [$first_tile getName]"

# Start each chain on the free core flop nearest its scan input and end it on
# the one nearest the first tile's scan input. Both of those paths get less
# than a period (377 ps less at the port, the tile's own delay less at the
# tile), so they are kept short, and the long wires run from flop to flop with
# a whole period. Synchronizer stages stay with their pairs.
set paired {}
dict for {first second} $second_of {
    dict set paired $first 1
    dict set paired [$second getName] 1
}
set taken {}
proc nearest_free {box} {
    global flops_of paired taken dbu
    set point [list [$box xMin] [$box yMin]]
    set best ""
    foreach inst $flops_of(core_clk) {
        if {[dict exists $paired [$inst getName]] || [dict exists $taken [$inst getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set reach [distance $point [centre $inst]]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $inst] }
    }
    lassign $best reach inst
    dict set taken [$inst getName] 1
    list $inst [expr {double($reach) / $dbu}]
}
set heads {}
set tails {}
for {set k 0} {$k < $scan_chains} {incr k} {
    lassign [nearest_free [[$db_block findBTerm "scan_in\[$k\]"] getBBox]] head from_port
    lassign [nearest_free [[$first_tile findITerm "scan_in\[$k\]"] getBBox]] tail to_tile
    lappend heads $head
    lappend tails $tail
    puts [format "scan stitch: chain %d starts %.1f um from its port and ends %.1f um from the tile" $k $from_port $to_tile]
}

# Share the flops evenly among the chains. Each chain's strip of core flops
# holds its share less the head and the tail, and less the fabric segment in
# the chain that takes it.
# Order the core flops by clock-gate branch, the branches west to east, each
# snaked on its own. A step between two branches meets their skew at the fast
# corner, and nearly every such step took hold padding where steps within one
# branch almost never did, so each chain changes branch only where its share
# runs into the next branch.
set members [dict create]
foreach inst $flops_of(core_clk) {
    if {[dict exists $taken [$inst getName]]} continue
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
}
set branches {}
dict for {clock insts} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [centre $inst] 0 }]] / [llength $insts]}]
    lappend branches [list $x $clock]
}
set core {}
foreach branch [lsort -integer -index 0 $branches] {
    foreach inst [snake [dict get $members [lindex $branch 1]] [expr {round(10.0 * $dbu)}]] {
        lappend core [list [lindex [centre $inst] 0] $inst]
    }
}
puts "scan stitch: [llength $core] core flops on [dict size $members] clock branches"
set total [expr {[llength $flops_of(core_clk)] + [llength $flops_of(fabric_clk)]}]
proc core_counts {fabric_chain} {
    global total scan_chains flops_of
    set counts {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set count [expr {$total * ($k + 1) / $scan_chains - $total * $k / $scan_chains - 2}]
        if {$k == $fabric_chain} { incr count -[llength $flops_of(fabric_clk)] }
        lappend counts $count
    }
    return $counts
}

# Give the fabric segment to the chain whose strip of core flops, cut west to
# east, lies nearest the fabric flops
set fabric_chain -1
if {[llength $flops_of(fabric_clk)]} {
    set fabric_x [expr {[tcl::mathop::+ {*}[lmap inst $flops_of(fabric_clk) { lindex [centre $inst] 0 }]] / [llength $flops_of(fabric_clk)]}]
    set nearest ""
    for {set k 0} {$k < $scan_chains} {incr k} {
        set counts [core_counts $k]
        set start [tcl::mathop::+ 0 {*}[lrange $counts 0 [expr {$k - 1}]]]
        set middle [lindex $core [expr {$start + [lindex $counts $k] / 2} ] 0]
        if {$nearest eq "" || abs($middle - $fabric_x) < $nearest} {
            set nearest [expr {abs($middle - $fabric_x)}]
            set fabric_chain $k
        }
    }
}
set counts [core_counts $fabric_chain]
if {[tcl::mathfunc::min {*}$counts] < 2} { error "a chain gets fewer than two core flops: $counts" }

# Cut the ordered core flops into the chains' shares, each run from its head
# towards its tail
set band [expr {round(10.0 * $dbu)}]
set segments {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set end [expr {$start + [lindex $counts $k]}]
    set strip [lmap entry [lrange $core $start [expr {$end - 1}]] { lindex $entry 1 }]
    set head [lindex $heads $k]
    set tail [lindex $tails $k]
    set order [orient $strip [centre $head] [centre $tail]]
    lappend segments [concat [list $head] [keep_pairs $order] [list $tail]]
    set start $end
}

proc behind_gate {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# Splice the fabric segment between two core flops of its chain where it
# adds the least wire, never straight after a synchronizer's first stage.
# Prefer a core flop behind a clock gate, whose clock the lockup latch then
# shares. On the ungated core_clk the tree builder gave the latch a leaf buffer
# of its own and made the whole register tree a level deeper.
if {$fabric_chain >= 0} {
    set segment [lindex $segments $fabric_chain]
    set fabric_snake [snake $flops_of(fabric_clk) $band]
    set best ""
    foreach fabric [list [keep_pairs $fabric_snake] [keep_pairs [lreverse $fabric_snake]]] {
        set head [centre [lindex $fabric 0]]
        set tail [centre [lindex $fabric end]]
        for {set i 1} {$i < [llength $segment]} {incr i} {
            set before [lindex $segment [expr {$i - 1}]]
            set after [lindex $segment $i]
            if {[dict exists $second_of [$before getName]]} continue
            set ungated [expr {![behind_gate $before]}]
            set added [expr {[distance [centre $before] $head] + [distance $tail [centre $after]]
                - [distance [centre $before] [centre $after]]}]
            if {$best eq "" || $ungated < [lindex $best 0] || ($ungated == [lindex $best 0] && $added < [lindex $best 1])} {
                set best [list $ungated $added $i $fabric]
            }
        }
    }
    if {$best eq ""} { error "chain $fabric_chain has no place for the fabric segment between two core flops" }
    lassign $best ungated added i fabric
    lset segments $fabric_chain [concat [lrange $segment 0 [expr {$i - 1}]] $fabric [lrange $segment $i end]]
    puts [format "scan stitch: fabric segment in chain %d after core flop %d (%s), %.1f um of added wire" $fabric_chain $i \
        [expr {$ungated ? "on the ungated clock" : "behind a clock gate"}] [expr {double($added) / $dbu}]]
}

set stitched [tcl::mathop::+ {*}[lmap segment $segments { llength $segment }]]
if {$stitched != $total || [llength [lsort -unique [concat {*}$segments]]] != $total} {
    error "the segments hold $stitched flops, not each of the $total scan flops once"
}

# Connect an output to a pin, making a net where the output has none
proc drive {output pin} {
    global db_block
    set net [$output getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$output getInst] getName]_[[$output getMTerm] getName]"
        set net [odb::dbNet_create $db_block [string map {\\ {} [ _ ] _ . _ $ _} $name]]
        $output connect $net
    }
    $pin connect $net
}

# Stitch port, flops and the tile's chain. The scan ports are budgeted on
# core_clk, so a segment that started or ended on a fabric flop would make the
# port's path a crossing: refuse it. At each change of clock a lockup
# latch on the launching flop's clock, open while that clock is low, holds the
# bit for half a cycle, so that the capturing flop on the other tree can't
# take it in the same edge.
set port_clock core_clk
set scan_enable [$db_block findNet scan_en]
set lockup_master [[ord::get_db] findMaster $lockup_latch]
for {set k 0} {$k < $scan_chains} {incr k} {
    set members [lindex $segments $k]
    set head [lindex $members 0]
    set tail [lindex $members end]
    foreach flop [list $head $tail] {
        if {[dict get $clock_of [$flop getName]] ne $port_clock} {
            error "chain $k would start or end on [$flop getName], which is not on $port_clock"
        }
    }

    set tile_pin [$first_tile findITerm "scan_in\[$k\]"]
    set port_net [$tile_pin getNet]
    $tile_pin disconnect
    set output ""
    set previous ""
    set latches {}
    foreach flop $members {
        if {$previous ne "" && [dict get $clock_of [$flop getName]] ne [dict get $clock_of [$previous getName]]} {
            set launch [dict get $clock_of [$previous getName]]
            set latch [odb::dbInst_create $db_block $lockup_master "scan_lockup_[string map {_clk {}} $launch]_$k"]
            if {$latch eq "NULL"} { error "chain $k changes from $launch more than once" }
            $latch setLocation {*}[[$previous getBBox] xMin] [[$previous getBBox] yMin]
            $latch setPlacementStatus PLACED
            drive $output [$latch findITerm D]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set output [$latch findITerm Q]
            lappend latches "[$latch getName] on $launch"
        }
        if {$output eq ""} {
            [$flop findITerm SI] connect $port_net
        } else {
            drive $output [$flop findITerm SI]
        }
        [$flop findITerm SE] connect $scan_enable
        set output [$flop findITerm QN]
        set previous $flop
    }
    drive $output $tile_pin

    set changes 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        if {[[[[lindex $members $i] findITerm CLK] getNet] getName] ne [[[[lindex $members [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
            incr changes
        }
    }
    set line "scan stitch: chain $k, [llength $members] top flops, [$head getName] to [$tail getName] on $port_clock, $changes changes of clock branch"
    set fabric_count [llength [lsearch -all [lmap flop $members { dict get $clock_of [$flop getName] }] fabric_clk]]
    if {$fabric_count} { append line ", $fabric_count on fabric_clk between [join $latches { and }]" }
    puts $line
}

# Buffer tree for the scan enable: loads in groups by location, a buffer at the
# middle of each group, level by level up to the port
proc buffer_tree {net master fanout} {
    global db_block
    set level 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $fanout} break
        set keyed {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            lappend keyed [list $x $y $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set groups [expr {int(ceil(double([llength $keyed]) / $fanout))}]
        set columns [expr {int(ceil(sqrt($groups / 4.0)))}]
        set per_column [expr {int(ceil(double([llength $keyed]) / $columns))}]
        set index 0
        for {set c 0} {$c < $columns} {incr c} {
            set column [lsort -integer -index 1 [lrange $keyed [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
            for {set g 0} {$g < [llength $column]} {incr g $fanout} {
                set group [lrange $column $g [expr {$g + $fanout - 1}]]
                set name "scan_enable_buffer_${level}_$index"
                set buffer [odb::dbInst_create $db_block $master $name]
                set branch [odb::dbNet_create $db_block "scan_enable_${level}_$index"]
                set sx 0
                set sy 0
                foreach entry $group {
                    lassign $entry x y iterm
                    $iterm disconnect
                    $iterm connect $branch
                    incr sx $x
                    incr sy $y
                }
                $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $branch
                incr index
            }
        }
        puts "scan stitch: scan enable level $level, $index buffers"
        incr level
    }
}
buffer_tree $scan_enable [[ord::get_db] findMaster $scan_enable_buffer] $scan_enable_fanout

# Give each spare clock gate the scan enable of its own cluster's flops. On
# the enable's port net from the floorplan on, the gates drew a chain of
# repair buffers along the band in timing-driven global placement, and the top
# came out with 805 more repair, hold and port buffers.
set spare_gates 0
foreach inst [$db_block getInsts] {
    if {![regexp {^spare_(\d+)_clock_gate$} [$inst getName] -> cluster]} continue
    [$inst findITerm SE] connect [[[$db_block findInst spare_${cluster}_flop_0] findITerm SE] getNet]
    incr spare_gates
}
puts "scan stitch: $spare_gates spare clock gates on their flops' scan enable branch"
global_connect
