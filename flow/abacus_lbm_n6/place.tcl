# Abacus-LBM six-tile top placement

# Release 1.5's placement with two changes to its scan stitch. At six tiles
# the stitch spliced the fabric segment after a spare flop, which it took for
# a flop behind a clock gate, and the segment ended on a spare flop of the
# fabric clock, so both lockup latches took a spare clock gate's output
# (spare_4_clock, spare_19_clock) and clusters 4 and 19 were no longer free.
# Spare flops no longer count as gated, and a latch left on a spare gate's
# output moves to that gate's input, the launching clock one gate earlier.
set release_place flow/abacus_lbm/place.tcl
set release_stitch flow/abacus_lbm/scan_stitch.tcl
foreach {name path} [list place $release_place stitch $release_stitch] {
    set file [open $path]
    set text($name) [read $file]
    close $file
}

proc replace_once {path script old new} {
    set at [string first $old $script]
    if {$at < 0 || [string first $old $script [expr {$at + 1}]] >= 0} {
        error "$path: '[string trim $old]' is not found once"
    }
    string cat [string range $script 0 [expr {$at - 1}]] $new [string range $script [expr {$at + [string length $old]}] end]
}

set gate_test "expr \{\$driver ne \"NULL\" && \[string match ICG* \[\[\[\$driver getInst\] getMaster\] getName\]\]\}"
set text(stitch) [replace_once $release_stitch $text(stitch) $gate_test \
    "expr \{\$driver ne \"NULL\" && \[string match ICG* \[\[\[\$driver getInst\] getMaster\] getName\]\]\
        && !\[string match spare_* \[\[\$driver getInst\] getName\]\]\}"]

append text(stitch) {
# Move any lockup latch off a spare gate's output
foreach inst [$db_block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]} continue
    set source [[[$driver getInst] findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $source
    puts "scan stitch: [$inst getName] moved from [$clock getName] to [$source getName]"
}
}

set text(place) [replace_once $release_place $text(place) "source $release_stitch\n" "eval \$text(stitch)\n"]
eval $text(place)
