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

# Cut the flops into chains of equal length by x; each chain climbs the west half of
# its strip and comes back down the east half, so that it starts and ends in the south
set flops {}
foreach inst [$db_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set lockup_master [[ord::get_db] findMaster $lockup_latch]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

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
global_connect

estimate_parasitics -placement
report_stage 3_2_scan
save_stage 3_2_scan
