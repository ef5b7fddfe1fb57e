# Abacus-LBM top scan stitch

# Chain k runs from scan_in[k] through a segment of the top's own flops into
# chain k of the first tile; the tiles already pass each chain on to the next and
# the last tile drives scan_out[k]. The fabric-domain flops form one segment,
# which ends in a lockup latch. The segments are cut by location after the first
# global placement.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
# other domain and feeds one flop alone, its second stage. The second stage
# follows it in the chain, so that the first stage feeds no other flop and no
# chain ends on it. The run copy's registers take data across too, but feed
# many flops.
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
        if {[llength $ends] == 1} {
            set second [sta::sta_to_db_inst [get_cells -of_objects [lindex $ends 0]]]
            dict set second_of [[sta::sta_to_db_inst $cell] getName] $second
        }
    }
}
puts "scan stitch: [dict size $second_of] synchronizer first stages kept beside their second stage"
foreach clock {core_clk fabric_clk} {
    set flops_of($clock) [lmap cell $flops_of($clock) { sta::sta_to_db_inst $cell }]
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
        if {[dict exists $second_of [$inst getName]]} { lappend result [dict get $second_of [$inst getName]] }
    }
    return $result
}

# Cut the core flops west to east into one segment a chain, the fabric segment
# and its latch counting towards the last chain
set band [expr {round(10.0 * $dbu)}]
set core [lmap entry [lsort -integer -index 0 [lmap inst $flops_of(core_clk) {
    list [lindex [centre $inst] 0] $inst
}]] { lindex $entry 1 }]
set fabric [keep_pairs [snake $flops_of(fabric_clk) $band]]
set total [expr {[llength $core] + [llength $fabric] + 1}]
set share [expr {double($total) / $scan_chains}]
set segments {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    if {$k == $scan_chains - 1} {
        set end [llength $core]
    } else {
        set end [expr {min([llength $core], int(round(($k + 1) * $share)))}]
    }
    lappend segments [keep_pairs [snake [lrange $core $start [expr {$end - 1}]] $band]]
    set start $end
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

# First tile: its chain inputs come from no other tile, looking through the
# buffers that placement may have put between tiles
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

set scan_enable [$db_block findNet scan_en]
set lockup_master [[ord::get_db] findMaster $lockup_latch]
for {set k 0} {$k < $scan_chains} {incr k} {
    set tile_pin [$first_tile findITerm "scan_in\[$k\]"]
    set port_net [$tile_pin getNet]
    set members [lindex $segments $k]
    if {$k == $scan_chains - 1} { set members [concat $fabric [list lockup] $members] }

    # Port, flops, then the tile's chain
    $tile_pin disconnect
    set output ""
    set count 0
    foreach member $members {
        if {$member eq "lockup"} {
            set last [lindex $fabric end]
            set latch [odb::dbInst_create $db_block $lockup_master "scan_lockup_$k"]
            $latch setLocation {*}[[$last getBBox] xMin] [[$last getBBox] yMin]
            $latch setPlacementStatus PLACED
            drive $output [$latch findITerm D]
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set output [$latch findITerm Q]
            continue
        }
        if {$output eq ""} {
            [$member findITerm SI] connect $port_net
        } else {
            drive $output [$member findITerm SI]
        }
        [$member findITerm SE] connect $scan_enable
        set output [$member findITerm QN]
        incr count
    }
    drive $output $tile_pin
    puts "scan stitch: chain $k, $count top flops[expr {$k == $scan_chains - 1 ? ", [llength $fabric] of them on fabric_clk, then a lockup latch" : ""}]"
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
global_connect
