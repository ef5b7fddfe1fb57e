# Hand-off netlists and parasitics read back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
file mkdir $work
set misses 0

proc verdict {name passed text} {
    if {$passed} {
        puts "check $name pass $text"
    } else {
        puts "check $name miss $text"
        incr ::misses
    }
}

# Read the kit, the macros and the blocks that the level places
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}

# Link the netlist and annotate it with the extracted wires
read_verilog $views/$level.v
link_design $level
set instances [llength [get_cells *]]
set nets [llength [get_nets *]]
puts "readback: $level.v links with $instances instances and $nets nets"
read_spef $views/$level.spef
report_parasitic_annotation -report_unannotated > $work/${level}_annotation.txt
set handle [open $work/${level}_annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict handoff_${level}_spef 0 "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
    exit 1
}

# Drivers of nets without loads carry no wire, so the SPEF has nothing for them
set loaded {}
set dangling 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # A port's net goes by the port's name, since the net query takes no port
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [expr {[get_ports -quiet $name] eq "" ? "" : [get_nets -quiet $name]}]
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
verdict handoff_${level}_spef [expr {![llength $loaded] && $partial == 0}] \
    "$level.spef on $level.v: $unannotated drivers without parasitics, of which $dangling drive no load and\
    [llength $loaded] do ([join [lrange $loaded 0 4] {, }]), $partial partly annotated"

# Every instance of the supply netlist must reach both rails
set handle [open $views/${level}_pg.v]
set text [read $handle]
close $handle
set supplied [llength [regexp -all -inline {\n [A-Za-z_]\w* \S+ +\(} $text]]
set vdd [llength [regexp -all -inline {\.VDD\(VDD\)} $text]]
set vss [llength [regexp -all -inline {\.VSS\(VSS\)} $text]]
verdict handoff_${level}_supplies [expr {$supplied == $instances && $vdd == $instances && $vss == $instances}] \
    "${level}_pg.v has $supplied instances against $instances in $level.v, $vdd on VDD and $vss on VSS"

puts "readback: $level netlists, $misses misses"
exit [expr {$misses > 0}]
