# Run-progress ECO: the new flops into the top's scan chains

# Trace each chain back from the first tile's scan input: a scan pin's net
# leads, through the buffers that hold repair put on it, to the flop or lockup
# latch before it
proc scan_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} { return $inst }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

proc scan_input {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} { return [$inst findITerm D] }
    return [$inst findITerm SI]
}

set first_tile ""
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "collide_tile"} continue
    set driver [scan_driver [$inst findITerm {scan_in[0]}]]
    if {$driver eq "" || [[$driver getMaster] getName] ne "collide_tile"} { set first_tile $inst }
}
if {$first_tile eq ""} { error "no tile takes its chains from the top" }

set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set members {}
    set inst [scan_driver [$first_tile findITerm "scan_in\[$k\]"]]
    while {$inst ne ""} {
        set members [linsert $members 0 $inst]
        set inst [scan_driver [scan_input $inst]]
    }
    lappend chains $members
}

# Clock of each start flop
set domain {}
foreach clock {core_clk fabric_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [string map {\\ {}} [get_full_name $cell]] $clock
    }
}
proc flop_clock {inst} {
    global domain clock_of
    if {[dict exists $clock_of [$inst getName]]} { return [dict get $clock_of [$inst getName]] }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $domain $name]} { return [dict get $domain $name] }
    return ""
}

# Links where new flops may go: between two flops of one clock, never after a
# synchronizer's first stage
set links {}
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set members [lindex $chains $k]
    lappend lengths [llength [lmap inst $members { if {[string match DLL* [[$inst getMaster] getName]]} continue; set inst }]]
    for {set i 1} {$i < [llength $members]} {incr i} {
        set before [lindex $members [expr {$i - 1}]]
        set after [lindex $members $i]
        if {[string match DLL* [[$before getMaster] getName]] || [string match DLL* [[$after getMaster] getName]]} continue
        if {[string match *.stage1* [$before getName]]} continue
        set clock [flop_clock $before]
        if {$clock eq "" || $clock ne [flop_clock $after]} continue
        lappend links [list $k $before $after $clock]
    }
}
puts "scan eco: top segments of [join $lengths {, }] flops, [llength $links] links between flops of one clock"

# Units to insert: each new flop, a synchronizer's two stages together
set units {}
set seconds {}
foreach inst $new_flops {
    if {[string match *.stage2* [$inst getName]]} continue
    set unit [list $inst]
    if {[string match *.stage1* [$inst getName]]} {
        set second [$db_block findInst [string map {.stage1 .stage2} [$inst getName]]]
        if {$second eq "NULL"} { error "[$inst getName] has no second stage" }
        lappend unit $second
    }
    lappend units $unit
}

# Room in each chain, so that the chains stay level: the fabric flops go to the
# chain that holds the fabric segment, and the core flops are shared out
# evenly among the others, the shortest segments first
set fabric_chain -1
for {set k 0} {$k < $scan_chains} {incr k} {
    foreach inst [lindex $chains $k] {
        if {[flop_clock $inst] eq "fabric_clk"} { set fabric_chain $k }
    }
}
set new_count(core_clk) 0
set new_count(fabric_clk) 0
foreach inst $new_flops { incr new_count([flop_clock $inst]) }
# Each other chain takes at least two and at most 13 core flops, nearest
# links first, so that no chain ends more than 1% longer than another: the
# fabric chain's share lengthens it most
set least 2
set most 13
for {set k 0} {$k < $scan_chains} {incr k} {
    set room($k,fabric_clk) [expr {$k == $fabric_chain ? $new_count(fabric_clk) : 0}]
    set room($k,core_clk) [expr {$k == $fabric_chain ? 0 : $most}]
}

# Cost of a unit at a link: the wire that it adds from the cell that drives
# the scan input after the link, a buffer where the link's wire is long
# The new flops share the clock of the flop after them, which a flop behind a
# clock gate cannot give: such a link costs as much as 50 um more
proc link_cost {unit link} {
    global dbu
    lassign $link k before after clock
    set driver [[[[$after findITerm SI] getNet] getFirstOutput] getInst]
    set head [centre [lindex $unit 0]]
    set tail [centre [lindex $unit end]]
    set cost [expr {[distance [centre $driver] $head] + [distance $tail [centre $after]] - [distance [centre $driver] [centre $after]]}]
    if {![string match "clknet_leaf_*_$clock" [[[$after findITerm CLK] getNet] getName]]} {
        set cost [expr {$cost + 50 * $dbu}]
    }
    return $cost
}

# Nearest links first, within each chain's room
set offers {}
foreach unit $units {
    set clock [flop_clock [lindex $unit 0]]
    set best_in {}
    foreach link $links {
        if {[lindex $link 3] ne $clock} continue
        set k [lindex $link 0]
        set cost [link_cost $unit $link]
        if {![dict exists $best_in $k] || $cost < [lindex [dict get $best_in $k] 0]} {
            dict set best_in $k [list $cost $link]
        }
    }
    dict for {k entry} $best_in {
        lappend offers [list [lindex $entry 0] $unit [lindex $entry 1] [llength $unit]]
    }
}
set placed {}
set at_link {}
set ordered_first {}
set ordered [lsort -integer -decreasing -index 3 [lsort -integer -index 0 $offers]]

# The least share of each core chain first, then the rest by cost
set first {}
for {set k 0} {$k < $scan_chains} {incr k} {
    if {$k == $fabric_chain} continue
    set taken 0
    foreach offer $ordered {
        lassign $offer cost unit link size
        if {$taken >= $least} break
        if {[lindex $link 0] != $k || [lindex $link 3] ne "core_clk" || $size != 1} continue
        if {[dict exists $first [[lindex $unit 0] getName]]} continue
        dict set first [[lindex $unit 0] getName] 1
        lappend ordered_first $offer
        incr taken
    }
}
foreach offer [concat $ordered_first $ordered] {
    lassign $offer cost unit link size
    set key [[lindex $unit 0] getName]
    if {[dict exists $placed $key]} continue
    set k [lindex $link 0]
    set clock [lindex $link 3]
    if {$room($k,$clock) < [llength $unit]} continue
    incr room($k,$clock) -[llength $unit]
    dict set placed $key $k
    dict lappend at_link "[[lindex $link 1] getName] [[lindex $link 2] getName]" $unit
}
if {[dict size $placed] != [llength $units]} {
    error "[expr {[llength $units] - [dict size $placed]}] new flops found no room in a chain"
}

# Splice each link's units in, nearest first from the flop before them
set scan_next {}
foreach key [dict keys $at_link] {
    lassign $key before_name after_name
    set before [$db_block findInst $before_name]
    set after [$db_block findInst $after_name]
    set left [dict get $at_link $key]
    set order {}
    set from [centre $before]
    while {[llength $left]} {
        set best 0
        for {set i 1} {$i < [llength $left]} {incr i} {
            if {[distance $from [centre [lindex [lindex $left $i] 0]]] < [distance $from [centre [lindex [lindex $left $best] 0]]]} {
                set best $i
            }
        }
        set unit [lindex $left $best]
        lappend order {*}$unit
        set from [centre [lindex $unit end]]
        set left [lreplace $left $best $best]
    }

    set scan_enable [[$before findITerm SE] getNet]
    set input [$after findITerm SI]
    set net [$input getNet]
    dict set touched [$net getName] $net
    $input disconnect
    foreach flop $order {
        [$flop findITerm SI] connect $net
        [$flop findITerm SE] connect $scan_enable
        set net [output_net [$flop findITerm QN] "eco_progress_scan_[string map {. _ [ _ ] _ \$ _} [$flop getName]]"]
    }
    $input connect $net
    dict set touched [$scan_enable getName] $scan_enable
    foreach flop $order { dict set scan_next [$flop getName] $after }
}

# The chains again, to check and report them
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set members {}
    set inst [scan_driver [$first_tile findITerm "scan_in\[$k\]"]]
    while {$inst ne ""} {
        if {![string match DLL* [[$inst getMaster] getName]]} { lappend members $inst }
        set inst [scan_driver [scan_input $inst]]
    }
    lappend lengths [llength $members]
}
puts "scan eco: [llength $new_flops] new flops stitched; top segments now [join $lengths {, }] flops"
