# Run-progress ECO: shared procedures

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Cells that the ECO adds carry this prefix, or a register name of the patch
proc is_new {inst} {
    global new_names
    dict exists $new_names [$inst getName]
}

# Lift every fill cell, so that placement sees the free sites
proc lift_fill {} {
    global db_block
    set fill {}
    foreach inst [$db_block getInsts] {
        if {![is_fill $inst]} continue
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $fill
}

# Put back each lifted fill cell that no new cell overlaps, under its own name;
# the gaps beside new cells are filled again
proc restore_fill {fill fillers} {
    global db_block
    set boxes {}
    foreach inst [$db_block getInsts] {
        if {![is_new $inst]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set displaced 0
    foreach entry $fill {
        lassign $entry name master x y orient status
        set master [[ord::get_db] findMaster $master]
        set width [$master getWidth]
        set height [$master getHeight]
        set clear 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            incr displaced
            continue
        }
        set inst [odb::dbInst_create $db_block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    filler_placement $fillers
    global_connect
    set refilled 0
    foreach inst [$db_block getInsts] {
        if {[is_fill $inst]} { incr refilled }
    }
    puts "eco fill: $restored fill cells kept in place, $displaced displaced, [expr {$refilled - $restored}] new in the gaps"
}

proc fill_masters {} {
    set fillers {}
    foreach vt $::env(FLOW_VTS) {
        set suffix _ASAP7_75t_[string map {VT ""} $vt]
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers $cell$suffix
        }
    }
    return $fillers
}

# Lock every start cell, so that placement and repair move new cells alone
proc lock_start_cells {} {
    global db_block
    set status {}
    foreach inst [$db_block getInsts] {
        if {[is_new $inst]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $status
}

proc unlock_start_cells {status} {
    global db_block
    foreach inst [$db_block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}

# Legalize the new cells alone
proc place_new_cells {} {
    set status [lock_start_cells]
    detailed_placement
    unlock_start_cells $status
}

# Names of the cells that the ECO added, kept in the database's own property
proc load_new_names {} {
    global db_block new_names
    set new_names {}
    set property [odb::dbStringProperty_find $db_block eco_progress_cells]
    if {$property ne "NULL"} {
        foreach name [$property getValue] { dict set new_names $name 1 }
    }
}

proc save_new_names {} {
    global db_block new_names
    set property [odb::dbStringProperty_find $db_block eco_progress_cells]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $db_block eco_progress_cells [dict keys $new_names]
    } else {
        $property setValue [dict keys $new_names]
    }
}

# Route again while violations remain, twice at most: a new call starts from
# the wires in place and reroutes only around the violations
proc route_violations {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}

proc route_until_clean {file} {
    for {set pass 2} {$pass <= 3 && [route_violations $file] > 0} {incr pass} {
        puts "route: pass $pass after [route_violations $file] violations"
        detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
            -output_drc $file -verbose 1
    }
    puts "route: [route_violations $file] violations left"
}
