# Hand-off timing view of one corner

source flow/common/setup.tcl
if {[info commands read_level_liberty] ne ""} {
    read_level_liberty $corner
}

# Read the final layout and its extracted wires
read_db $::env(FLOW_INPUT)
read_spef $::env(HANDOFF_SPEF)
puts "handoff: read [file tail $::env(FLOW_INPUT)] and [file tail $::env(HANDOFF_SPEF)] at $corner"

# Time through the built tree, from constraints without driving cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: setup %.1f ps, hold %.1f ps at %s" [sta::worst_slack -max] [sta::worst_slack -min] $corner]

# Measure the mean clock arrival at the registers, from which the port budgets count
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend arrivals "$clock [format %.1f [mean_clock_arrival $clock]] ps"
}
puts "handoff: mean register clock arrival [join $arrivals {, }]"

# Write the model, one corner a session
set library ${block}_[string tolower $corner]
set view $::env(HANDOFF_LIBERTY)
write_timing_model -library_name $library $view.partial

# Name the corner in the header as well as in the library name. The comment
# takes the nominal conditions that the model itself declares.
set handle [open $view.partial]
set text [read $handle]
close $handle
if {![regexp -line {^\s*nom_voltage : ([0-9.]+);} $text -> voltage] ||
    ![regexp -line {^\s*nom_temperature : ([-0-9.]+);} $text -> temperature]} {
    error "handoff: $view.partial declares no nominal voltage or temperature"
}
set comment "$block, corner $corner ([format %.2f $voltage] V, [format %.0f $temperature] C), mode func,\
    mean register clock arrival [join $arrivals {, }]"
set count [regsub -line {^(\s*)comment : "[^"]*";} $text "\\1comment : \"$comment\";" text]
if {$count != 1} {
    error "handoff: $view.partial has $count comment lines, expected 1"
}
set handle [open $view.partial w]
puts -nonewline $handle $text
close $handle
file rename -force $view.partial $view
puts "handoff: [file tail $view], library $library"

# Restore the driving cells of the sign-off constraints for the port figures
set handle [open $::env(HANDOFF_SDC)]
foreach line [split [read $handle] \n] {
    if {[string match "set_driving_cell *" $line]} {
        eval $line
    }
}
close $handle

# Record each data port's worst setup and hold slack on the layout
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports $::env(HANDOFF_PORTS)
set handle [open $ports.partial w]
puts $handle "# $block at $corner, mean register clock arrival [join $arrivals {, }]"
puts $handle "# port direction setup_ps hold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $handle "$port [get_property $object direction] $setup $hold"
}
close $handle
file rename -force $ports.partial $ports
puts [format "handoff: [file tail $ports], setup %.1f ps, hold %.1f ps with driving cells" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
