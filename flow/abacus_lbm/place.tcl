# Abacus-LBM top placement

source flow/common/setup.tcl
read_level_liberty $corner
load_stage

# Give each tied pin a tie cell of its own beside it: one tie holds the write
# masks of all the macros in the netlist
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

# Drop the density cap at the AHB-Lite pins once the cells are spread: the
# legalizer takes it as a hard blockage and refuses the taps under it
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Put each clock gate beside the cell that drives its enable. The gate's clock
# pin sits high in the tree, a good part of the tree's latency ahead of the
# registers, so its enable has far less time than a register's input; the
# gated clock is then buffered out to its registers by the tree.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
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
estimate_parasitics -placement
repair_design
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
