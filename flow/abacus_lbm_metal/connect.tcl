# Connection changes on the routed base top

source flow/common/setup.tcl
read_level_liberty $corner
load_stage
set db_block [ord::get_db_block]

# Read the list: instance, pin, net before, net after
set changes {}
set stream [open $::env(METAL_CONNECTIONS)]
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 4} { error "connections: not four fields in '$line'" }
    lappend changes $line
}
close $stream
puts "connections: [llength $changes] pins"

# Check every pin against the base before changing any
set touched {}
foreach change $changes {
    lassign $change inst_name pin before after
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} { error "connections: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "connections: no pin $pin on $inst_name" }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $before} { error "connections: $inst_name/$pin is on $current, not $before" }
    foreach name [list $before $after] {
        if {$name ne "-" && [lsearch -exact $touched $name] < 0} { lappend touched $name }
    }
}

# Rewire. The spare cells and their tie nets carry dont_touch, which the
# connection calls refuse, so it is lifted around each change and set again.
foreach change $changes {
    lassign $change inst_name pin before after
    set inst [$db_block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$db_block findNet $after]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $after]
        puts "connections: new net $after"
    }
    set held_inst [$inst isDoNotTouch]
    set held_nets {}
    foreach name [list $before $after] {
        set other [$db_block findNet $name]
        if {$name ne "-" && $other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend held_nets $other
        }
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    foreach other $held_nets { $other setDoNotTouch 1 }
    puts "connections: $inst_name/$pin $before -> $after"
}

# Take the wires off every net whose pins changed; the route stage draws them again
foreach name $touched {
    set net [$db_block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts [format "connections: net %s with %d pins to route" $name [llength [$net getITerms]]]
}
set stream [open $build/metal_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

write_def $build/6_1_connect.def
save_stage 6_1_connect
