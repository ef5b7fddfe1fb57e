# Flat timing between the tiles of the top

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
# The flat design of the top and its tiles; a derivative names its own by
# FLAT_DESIGN, and the default is release 1.5's
source [expr {[info exists ::env(FLAT_DESIGN)] && $::env(FLAT_DESIGN) ne "" ? $::env(FLAT_DESIGN) : "flow/abacus_lbm/flat_design.tcl"}]

# Group the register clock pins by tile
set starts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set tile [tile_of $pin]
    if {$tile ne ""} {
        dict lappend starts $tile $pin
    }
}
foreach tile $tiles {
    if {![dict exists $starts $tile]} {
        error "no registers found in $tile"
    }
}

# Find the worst path from one tile to each register of every other tile
# One search for each source tile and check returns the worst path to every endpoint
# it reaches; the endpoints are then sorted by the tile that holds them.
set worst {}
set counts {}
foreach kind {max min} {
    foreach source $tiles {
        set paths [find_timing_paths -path_delay $kind -from [dict get $starts $source] \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
            set target [tile_of [get_property $path endpoint]]
            if {$target eq "" || $target eq $source} continue
            set key [list $kind $source $target]
            set slack [get_property $path slack]
            dict incr counts $key
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                set endpoint [get_property $path endpoint]
                dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name $endpoint] $endpoint]
            }
        }
        puts "flat timing: searched [llength $paths] [expr {$kind eq "max" ? "setup" : "hold"}] endpoints from [tile_label $source]"
    }
}

# Report the worst slack for each pair and direction
set out [open $report w]
puts $out "Flat timing between tiles at $corner"
puts $out ""
puts $out [format "%-8s %-8s %-10s %8s %10s %8s %10s  %s" From To Direction Paths "Setup ps" Paths "Hold ps" Verdict]
set failures 0
set pairs 0
foreach source $tiles {
    foreach target $tiles {
        if {$source eq $target} continue
        set setup [expr {[dict exists $worst [list max $source $target]] ? [lindex [dict get $worst [list max $source $target]] 0] : ""}]
        set hold [expr {[dict exists $worst [list min $source $target]] ? [lindex [dict get $worst [list min $source $target]] 0] : ""}]
        if {$setup eq "" && $hold eq ""} continue
        incr pairs
        set direction [expr {[lsearch -exact $tiles $source] < [lsearch -exact $tiles $target] ? "eastward" : "westward"}]
        set setup_count [expr {[dict exists $counts [list max $source $target]] ? [dict get $counts [list max $source $target]] : 0}]
        set hold_count [expr {[dict exists $counts [list min $source $target]] ? [dict get $counts [list min $source $target]] : 0}]
        set verdict pass
        if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
            set verdict miss
            incr failures
        }
        set line [format "%-8s %-8s %-10s %8d %10s %8d %10s  %s" [tile_label $source] [tile_label $target] $direction \
            $setup_count [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
            $hold_count [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $verdict]
        puts $out $line
        puts "flat timing: $line"
    }
}

set silent [expr {[llength $tiles] * ([llength $tiles] - 1) - $pairs}]
puts $out "Ordered tile pairs without a path: $silent"
puts "flat timing: $silent other ordered tile pairs have no path between them"

# Check that every neighbour feeds the next one
foreach upstream [lrange $tiles 0 end-1] downstream [lrange $tiles 1 end] {
    if {![dict exists $worst [list max $upstream $downstream]]} {
        puts "flat timing: no path from [tile_label $upstream] to [tile_label $downstream]"
        puts $out "No path from [tile_label $upstream] to [tile_label $downstream]"
        incr failures
    }
}

# Judge the worst path of the whole flat design too, which adds the top's own
# paths and those between the top and the end tiles
set design_failures 0
foreach kind {max min} {
    set name [expr {$kind eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        puts "flat timing: no $name path in the design"
        incr design_failures
        continue
    }
    set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
    set slack [get_property $path slack]
    set verdict [expr {$slack < 0 ? "miss" : "pass"}]
    if {$slack < 0} {
        incr design_failures
    }
    set line [format "design worst %s %.1f ps to %s  %s" $name $slack [get_full_name [get_property $path endpoint]] $verdict]
    puts $out $line
    puts "flat timing: $line"
}

# Write the worst path of each pair and check, then the worst of each check in full
puts $out ""
dict for {key value} $worst {
    lassign $key kind source target
    lassign $value slack startpoint endpoint
    puts $out [format "%s %s -> %s: %.1f ps from %s to %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
        [tile_label $source] [tile_label $target] $slack $startpoint $endpoint]
}
puts $out ""
close $out
foreach kind {max min} {
    set keys [lsort -real -index 1 [lmap {key value} $worst { if {[lindex $key 0] ne $kind} continue; list $key [lindex $value 0] }]]
    if {![llength $keys]} continue
    lassign [lindex $keys 0 0] _ source target
    report_checks -path_delay $kind -from [dict get $starts $source] -to [lindex [dict get $worst [list $kind $source $target]] 3] \
        -format full_clock_expanded -digits 1 >> $report
}
report_checks -path_delay min_max -format full_clock_expanded -digits 1 >> $report

if {!$pairs || $failures} {
    puts "check flat_timing_$corner miss tile pairs failing at $corner: $failures of $pairs, see $report"
} else {
    puts "check flat_timing_$corner pass $pairs tile pairs meet setup and hold at $corner, see $report"
}
if {$design_failures} {
    puts "check flat_design_$corner miss the whole flat design fails setup or hold at $corner, see $report"
} else {
    puts "check flat_design_$corner pass setup and hold met in the whole flat design at $corner"
}
exit [expr {!$pairs || $failures || $design_failures}]
