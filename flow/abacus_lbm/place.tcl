# Abacus-LBM top placement

source flow/common/setup.tcl
read_level_liberty $corner
load_stage

# Give each macro's write mask one tie cell beside its pins. The mask pins
# carry no timing and the tie cell no load limit, and a tie cell for each pin
# had cost 1,728 cells.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set halo_dbu [expr {round(1.1 * $dbu)}]
set mask_ties 0
foreach macro [$db_block getInsts] {
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]_mask
    set net [odb::dbNet_create $db_block ${name}_tie]
    set tie [odb::dbInst_create $db_block $tie_master ${name}_tie]
    [$tie findITerm H] connect $net
    [$tie findITerm VDD] connect [$db_block findNet VDD]
    [$tie findITerm VSS] connect [$db_block findNet VSS]
    set low 1e12
    set high 0
    foreach iterm [$macro getITerms] {
        if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
        $iterm disconnect
        $iterm connect $net
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $halo_dbu}]
    } else {
        set x [expr {[$box xMin] - $halo_dbu - round(0.3 * $dbu)}]
    }
    $tie setLocation $x [expr {($low + $high) / 2}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr mask_ties
}
puts "Write masks tied by one cell a macro: $mask_ties"

# Give every other tied pin a tie cell of its own beside it
repair_tie_fanout -separation 0.5

# Keep repairs off the wires from block to block: they cross a channel or a
# halo a few microns wide, where no row is, and a buffer would sit far away
set block_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set on_blocks 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} { set on_blocks 0; break }
    }
    if {$on_blocks} {
        $net setDoNotTouch 1
        incr block_nets
    }
}
puts "Nets from block to block kept whole: $block_nets"

# Spread the cells over the pockets, strip and columns, timing first
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Drop the strip's soft blockage once the cells are spread. Left in place, it
# kept repair's own placement steps from leaving a cell in the strip: setup
# repair moved the AHB-Lite decoder, which global placement had put at its
# pins, to the blockage's west end 218 um away, the tiles' clock leaves 35 um
# past its ends, and the nets to them reached 570 ps against 320 ps
# (runs/abacus_lbm.rst).
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Put each register whose data input is tied beside the output port that it
# drives, with its tie cell. Such a register (the upper half of HRDATA) has no
# other pull, so global placement left some at the die's far ends, and the
# fabric clock tree reached them with wires of 300 um.
proc port_behind {net depth} {
    foreach bterm [$net getBTerms] { return $bterm }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set bterm [port_behind [$output getNet] [expr {$depth - 1}]]
            if {$bterm ne ""} { return $bterm }
        }
    }
    return ""
}
set tied_registers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set tie [[$data getNet] getFirstOutput]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} continue
    set bterm ""
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set bterm [port_behind [$output getNet] 2] }
        if {$bterm ne ""} break
    }
    if {$bterm eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$box yMin], 1000)}]
    $inst setLocation $x $y
    [$tie getInst] setLocation $x $y
    incr tied_registers
}
puts "Registers with a tied input moved to their ports: $tied_registers"

# Put each clock gate beside the cell that drives its enable. The gate's clock
# pin sits high in the tree, a good part of the tree's latency ahead of the
# registers, so its enable has far less time than a register's input; the
# gated clock is then buffered out to its registers by the tree.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    $inst setLocation {*}[[$driver getInst] getLocation]
    incr moved
}
puts "Clock gates moved beside their enable's driver: $moved"
save_stage 3_1_global

# Stitch the scan chains by location
source flow/abacus_lbm/scan_stitch.tcl
save_stage 3_2_scan

# Buffer long and heavy nets and legalize, then repair setup on legal places,
# so that legalization moves no repaired path far
# The scan enable's root net runs from its port to the eight upper buffers of
# its tree along the whole strip; the routed net read 913 ps at sign-off.
# Repair estimates no wire on a net that a port drives, so give it a buffer at
# the port. Both modes hold scan_en constant, which leaves its tree without a
# transition: let it switch for repair_design alone, from before the buffer,
# since a net that was constant when the buffer came keeps no transition.
unset_case_analysis [get_ports scan_en]
set box [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_enable_root \
    -net_name scan_enable_root_output \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMax] + 270) / double($dbu)}]]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_stage 3_3_repair
save_stage 3_3_repair

# Legalize the repairs
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_place
report_checks -path_delay max -group_path_count 20 -digits 1 -format end > $reports/3_place_ends.rpt
save_stage 3_place
write_def $build/3_place.def

# Routing demand of the placement, from a trial global route that is not kept.
# Count the gcell edges whose demand exceeds the whole layer, not only the
# share left after the adjustment.
set adjustment 0.3
set_global_routing_layer_adjustment M2-M7 $adjustment
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
set file [open $reports/3_place_congestion.rpt]
set over 0
foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
    if {$usage > $capacity / (1 - $adjustment)} { incr over }
}
close $file
puts "stage 3_place: $over gcell edges over the whole layer in the trial route"
