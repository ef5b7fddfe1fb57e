# Abacus-LBM top and tiles, flat, at one corner

set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
if {$corner ni {SS TT FF}} {
    error "FLAT_CORNER is '$corner', not SS, TT or FF"
}
puts "flat: corner $corner"

# Read the kit's cells of the corner; flops come from the first threshold only
set first_vt [lindex $::env(FLOW_VTS) 0]
foreach vt $::env(FLOW_VTS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        if {$group eq "SEQ" && $vt ne $first_vt} continue
        set files [glob -nocomplain $::env(FLOW_LIB)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $files] != 1} {
            error "found [llength $files] Liberty files for $group $vt at $corner"
        }
        read_liberty [lindex $files 0]
    }
}

# Read the macros' view, which is typical only and stands for every corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Link each level's final netlist; the tile's module stands for every tile instance
foreach netlist [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)] {
    if {![file exists $netlist]} {
        error "no netlist $netlist"
    }
    read_verilog $netlist
    puts "flat: read $netlist"
}
link_design -hier abacus_lbm
puts "flat: linked [llength [get_cells -hier *]] instances"

# Find the tile instances, by index from west to east
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "collide_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
    error "found [llength $tiles] tiles, not 8"
}

# Read each level's extracted wires, the tile's once for each instance
foreach spef [list $::env(TOP_SPEF) $::env(TILE_SPEF)] {
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
}
read_spef $::env(TOP_SPEF)
puts "flat: read $::env(TOP_SPEF)"
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
    puts "flat: read $::env(TILE_SPEF) for $tile"
}

# Check that every driver with a load has its extracted wires
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set floating 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
        incr bare
        if {$bare <= 5} {
            puts "flat: no parasitics on [get_full_name $pin], which drives $loads pins or ports"
        }
    } else {
        incr floating
    }
}
puts "flat: parasitics on every driver but $floating that drive nothing and $bare that drive a load"
if {$bare} {
    error "$bare drivers with loads have no parasitics"
}

# Read the constraints after the wires, so that the port budgets take their
# reference register from the extracted tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: read $::env(FLAT_SDC)"

# Name the tile that holds a pin, or "" for the top's own
proc tile_of {pin} {
    set name [get_full_name $pin]
    set head [string range $name 0 [expr {[string first / $name] - 1}]]
    if {$head in $::tiles} {
        return $head
    }
    return ""
}

# Label a tile by its index
proc tile_label {tile} {
    regexp {\[(\d+)\]} $tile -> index
    return "tile $index"
}
