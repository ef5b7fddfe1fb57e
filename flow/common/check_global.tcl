# Placed block checks

source flow/common/setup.tcl

# Read the constraints apart from the database. The reader only warns about an
# object that it can't find, so make reads every line between the markers.
read_db $::env(FLOW_INPUT)
puts "check: sdc begin"
read_sdc $::env(FLOW_SDC)
puts "check: sdc end"

# List unconstrained endpoints, which check_setup also only warns about
puts "check: setup begin"
check_setup -verbose -unconstrained_endpoints
puts "check: setup end"

# Take the core and the placement grid of the rows
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set first_row [lindex [$db_block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Find the macros: placed, inside the core, on the rows' sites and clear of each other
set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set unplaced 0
set outside 0
set off_grid 0
foreach macro $macros {
    if {![$macro isPlaced]} {
        puts "check: fault macro [$macro getName] unplaced"
        incr unplaced
        continue
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: fault macro [$macro getName] outside the core"
        incr outside
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid || ($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
        puts "check: fault macro [$macro getName] off the grid at $x $y"
        incr off_grid
    }
}
set overlapping 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [lindex $macros $j]
        if {![$one isPlaced] || ![$other isPlaced]} {
            continue
        }
        set a [$one getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check: fault macros [$one getName] and [$other getName] overlap"
            incr overlapping
        }
    }
}
puts "check: macros [llength $macros]"
puts "check: macros unplaced $unplaced"
puts "check: macros outside the core $outside"
puts "check: macros off the grid $off_grid"
puts "check: macros overlapping $overlapping"

# Find supply pins of instances on no net, or on a net of the other supply
set supply_pins 0
set open_pins 0
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "check: fault supply pin [$inst getName]/[[$iterm getMTerm] getName] on no $type net"
            incr open_pins
        }
    }
}
puts "check: supply pins $supply_pins"
puts "check: supply pins on no net $open_pins"

# Check that the shapes of each supply net, rails of the placed cells among them, are joined
set supply_nets 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    incr supply_nets
    puts "check: power grid $name begin"
    set faults [expr {[catch {check_power_grid -net $name -error_file $reports/check_power_grid_$name.rpt} result] || $result != 1}]
    puts "check: power grid $name end"
    if {$faults} {
        puts "check: fault power grid $name: $result"
    }
    puts "check: power grid $name faults $faults"
}
puts "check: supply nets $supply_nets"

# Write the netlist that was checked, for the equivalence check
write_verilog $build/[file rootname [file tail $::env(FLOW_INPUT)]].v
puts "check: done"
