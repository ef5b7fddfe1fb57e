# Scan stitching

source flow/common/setup.tcl
load_stage

set db_block [ord::get_db_block]

# Centre of an instance, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on a port, made if the port has none
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Chains follow the clock-gate branches: a step between two branches meets their
# skew at the fast corner and took hold padding on nearly every such step, where
# a step within one branch almost never did. Sort the flops by branch, the
# branches west to east, and snake each branch in bands 10 um wide; then cut the
# sequence into chains of equal length, so a chain changes branch only where
# its share runs into the next branch.
set flops {}
set members [dict create]
foreach inst [$db_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set entry [list {*}[centre $inst] $inst]
        lappend flops $entry
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $entry
    }
}
set band [expr {round(10.0 * [$db_block getDbUnitsPerMicron])}]
set branches {}
dict for {clock entries} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    lappend branches [list $x $clock]
}
set sequence {}
foreach branch [lsort -integer -index 0 $branches] {
    set keyed {}
    foreach entry [dict get $members [lindex $branch 1]] {
        lassign $entry x y
        set column [expr {$x / $band}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] {*}$entry]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sequence [lrange $entry 2 end]
    }
}
puts "scan stitch: [llength $flops] flops on [dict size $members] clock branches"

# Distance between two points in database units
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set total [llength $sequence]
set lockup_master [[ord::get_db] findMaster $lockup_latch]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lrange $sequence [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]

    # Run the chain the way that leaves the shorter wires to its ports
    set from [port_centre scan_in\[$chain\]]
    set to [port_centre scan_out\[$chain\]]
    set head [lrange [lindex $order 0] 0 1]
    set tail [lrange [lindex $order end] 0 1]
    if {[distance $from $tail] + [distance $head $to] < [distance $from $head] + [distance $tail $to]} {
        set order [lreverse $order]
    }

    # Start and end the chain on core flops: a spare flop at either end moves
    # one place inwards, past the nearest core flop
    set moved {}
    while {[string match spare_* [[lindex $order 0 2] getName]]} {
        lappend moved [lindex $order 0]
        set order [lrange $order 1 end]
    }
    if {[llength $moved]} { set order [linsert $order 1 {*}$moved] }
    set moved {}
    while {[string match spare_* [[lindex $order end 2] getName]]} {
        set moved [linsert $moved 0 [lindex $order end]]
        set order [lrange $order 0 end-1]
    }
    if {[llength $moved]} { set order [linsert $order end-1 {*}$moved] }
    set changes 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        if {[[[[lindex $order $k 2] findITerm CLK] getNet] getName] ne [[[[lindex $order [expr {$k - 1}] 2] findITerm CLK] getNet] getName]} {
            incr changes
        }
    }
    puts "scan stitch: chain $chain changes clock branch $changes times"

    set net [port_net scan_in\[$chain\]]
    set index 0
    foreach entry $order {
        set flop [lindex $entry 2]
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN] scan_chain${chain}_$index]
        incr index
    }

    # End the chain in a lockup latch on the last flop's clock, open while it is low,
    # so that the next chain's first flop can't take the new bit in the same edge
    set last [lindex $order end 2]
    set latch [odb::dbInst_create $db_block $lockup_master scan_lockup_$chain]
    $latch setLocation {*}[centre $last]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]

    # Drive scan_out from the latch instead of the tie cell of the netlist
    set term [$db_block findBTerm scan_out\[$chain\]]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
    }
    set out [odb::dbNet_create $db_block scan_out_$chain]
    $term connect $out
    [$latch findITerm Q] connect $out
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbNet_destroy $old
        odb::dbInst_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops, lockup latch [$latch getName]"
}

# Scan enable: every scan flop and clock gate, fed by a tree of buffers that cuts the
# sinks by place into groups of up to the fanout limit
set sinks {}
set enable [port_net scan_en]
foreach iterm [$enable getITerms] {
    $iterm disconnect
    lappend sinks $iterm
}
foreach entry $flops {
    lappend sinks [[lindex $entry 2] findITerm SE]
}

proc bisect {pins limit} {
    set groups [expr {([llength $pins] + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex [centre [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [centre [$pin getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap pin $pins { list [lindex [centre [$pin getInst]] $axis] $pin }]] {
        lindex $entry 1
    }]
    set cut [expr {[llength $pins] * ($groups / 2) / $groups}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] [bisect [lrange $sorted $cut end] $limit]
}

set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set inputs {}
    set count 0
    foreach group [bisect $sinks $scan_enable_fanout] {
        set name scan_en_tree_${level}_$count
        set buffer [odb::dbInst_create $db_block $buffer_master $name]
        set xs [lmap pin $group { lindex [centre [$pin getInst]] 0 }]
        set ys [lmap pin $group { lindex [centre [$pin getInst]] 1 }]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $db_block $name]
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            $pin connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr count
    }
    puts "scan enable tree: level $level, $count buffers"
    set sinks $inputs
    incr level
}
foreach pin $sinks {
    $pin connect $enable
}

# Give each spare clock gate the scan enable of its own cluster's flops; on the
# enable's port net from the floorplan on, the gates drew a chain of repair
# buffers across the die in timing-driven global placement
set spare_gates 0
foreach inst [$db_block getInsts] {
    if {![regexp {^spare_(\d+)_clock_gate$} [$inst getName] -> cluster]} continue
    [$inst findITerm SE] connect [[[$db_block findInst spare_${cluster}_flop_0] findITerm SE] getNet]
    incr spare_gates
}
puts "scan stitch: $spare_gates spare clock gates on their flops' scan enable branch"
global_connect

estimate_parasitics -placement
report_stage 3_2_scan
save_stage 3_2_scan
