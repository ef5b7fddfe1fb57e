# Spare cell clusters

# Cells of a cluster: role, master and row. The gates, ties and inverters share
# the lower row, and the clock gate with its two flops the upper one.
set spare_cells {
    inverter_0 INVx1 0
    inverter_1 INVx1 0
    buffer_0 BUFx2 0
    buffer_1 BUFx2 0
    nand_0 NAND2xp33 0
    nand_1 NAND2xp33 0
    nor_0 NOR2xp33 0
    nor_1 NOR2xp33 0
    aoi AOI21xp33 0
    oai OAI21xp33 0
    xor XOR2xp5 0
    mux AO22x1 0
    tie_high TIEHIx1 0
    tie_low TIELOx1 0
    clock_gate ICGx1 1
    flop_0 SDFHx1 1
    flop_1 SDFHx1 1
}
set spare_suffix _ASAP7_75t_L
set spare_clusters {}

# Levels of rows, lowest first, each {yMin yMax orientation site {segments}},
# where each segment is {xMin xMax {occupied spans}} in database units. The
# occupied spans are placed cells, blocks with their halos, and the boxes that
# the caller keeps clear (microns).
proc spare_row_levels {avoid} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $avoid {
        lappend boxes [lmap value $box { expr {round($value * $dbu)} }]
    }
    set levels [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        foreach other $boxes {
            lassign $other x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            lappend spans [list $x0 $x1]
        }
        set key [$box yMin]
        if {![dict exists $levels $key]} {
            dict set levels $key [list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth] {}]
        }
        set level [dict get $levels $key]
        lset level 4 [concat [lindex $level 4] [list [list [$box xMin] [$box xMax] $spans]]]
        dict set levels $key $level
    }
    set result {}
    foreach key [lsort -integer [dict keys $levels]] {
        lappend result [dict get $levels $key]
    }
    return $result
}

proc spare_span_free {level x0 x1} {
    foreach segment [lindex $level 4] {
        lassign $segment row_x0 row_x1 spans
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        foreach span $spans {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { return 0 }
        }
        return 1
    }
    return 0
}

# Create cluster index at the free place nearest x y (microns), on two
# abutting rows, clocked from clock_net, and fix it there
proc spare_cluster {index x y clock_net avoid} {
    global spare_cells spare_suffix spare_clusters
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    # Width of each row's cells
    set widths {0 0}
    foreach {role name row} $spare_cells {
        set master [[ord::get_db] findMaster $name$spare_suffix]
        if {$master eq "NULL"} { error "no master $name$spare_suffix" }
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # Search the row pairs within 40 um of the target for the nearest free span
    set rows [spare_row_levels $avoid]
    set best ""
    for {set r 0} {$r < [llength $rows] - 1} {incr r} {
        set lower [lindex $rows $r]
        set upper [lindex $rows [expr {$r + 1}]]
        if {[lindex $lower 1] != [lindex $upper 0]} continue
        set dy [expr {abs(([lindex $lower 0] + [lindex $upper 1]) / 2 - $target_y)}]
        if {$dy > 40 * $dbu} continue
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set site [lindex $lower 3]
        set origin [lindex [lindex $lower 4] 0 0]
        set start [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
        set limit [expr {$best eq "" ? 200 * $dbu : sqrt(double([lindex $best 0]) ** 2 - $dy ** 2)}]
        for {set step 0} {$step * $site <= $limit} {incr step} {
            set found ""
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site}]
                set x1 [expr {$x0 + $width}]
                if {[spare_span_free $lower $x0 $x1] && [spare_span_free $upper $x0 $x1]} {
                    set found $x0
                    break
                }
            }
            if {$found ne ""} {
                set dx [expr {abs($found + $width / 2 - $target_x)}]
                set cost [expr {sqrt(double($dx) ** 2 + double($dy) ** 2)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $found $r] }
                break
            }
        }
    }
    if {$best eq ""} { error [format "no free place for spare cluster %d near %.2f %.2f um" $index $x $y] }
    lassign $best cost x0 r

    # Nets of the cluster
    set high [odb::dbNet_create $block spare_${index}_high]
    set low [odb::dbNet_create $block spare_${index}_low]
    set gated [odb::dbNet_create $block spare_${index}_clock]

    # Place the cells left to right on their rows, each in its row's orientation
    set next [list $x0 $x0]
    set insts {}
    foreach {role name row} $spare_cells {
        set master [[ord::get_db] findMaster $name$spare_suffix]
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        set row_entry [lindex $rows [expr {$r + $row}]]
        $inst setOrient [lindex $row_entry 2]
        $inst setLocation [lindex $next $row] [lindex $row_entry 0]
        $inst setPlacementStatus FIRM
        lset next $row [expr {[lindex $next $row] + [$master getWidth]}]
        dict set insts $role $inst

        # Connect by class: ties drive the cluster's nets, gates and the flops'
        # data sit on the low tie, the clock gate runs open from the ungated clock
        switch -glob $role {
            tie_high { [$inst findITerm H] connect $high }
            tie_low { [$inst findITerm L] connect $low }
            clock_gate {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm ENA] connect $high
                [$inst findITerm GCLK] connect $gated
            }
            flop_* {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $gated
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
        }
        if {[$master isSequential] == 0 && ![string match ICG* $name]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    lappend spare_clusters [list $index [$clock_net getName] [expr {double($x0) / $dbu}] \
        [expr {double([lindex [lindex $rows $r] 0]) / $dbu}]]
    puts [format "spare cluster %d on %s at %.3f %.3f um, %.1f um from its target" $index [$clock_net getName] \
        [expr {double($x0) / $dbu}] [expr {double([lindex [lindex $rows $r] 0]) / $dbu}] [expr {$cost / $dbu}]]
}

# Connect the clusters' supplies and record where they went
proc spare_finish {} {
    global spare_clusters spare_cells
    global_connect
    set file [open $::reports/spare_clusters.txt w]
    foreach cluster $spare_clusters {
        puts $file $cluster
    }
    close $file
    puts "spare cells: [llength $spare_clusters] clusters of [expr {[llength $spare_cells] / 3}] cells"
}
