# Abacus-LBM six-tile top and its tiles, flat, at one corner

# Release 1.5's flat design with the tile count of the six-tile derivative:
# the locked file refuses any count but 8, and everything else in it serves
# as it is
set release_design flow/abacus_lbm/flat_design.tcl
set file [open $release_design]
set script [read $file]
close $file
set count_test "\[llength \$tiles\] != 8"
set count_error "tiles, not 8\""
foreach text [list $count_test $count_error] {
    set at [string first $text $script]
    if {$at < 0 || [string first $text $script [expr {$at + 1}]] >= 0} {
        error "$release_design: '$text' is not found once"
    }
}
set script [string map [list $count_test "\[llength \$tiles\] != 6" $count_error "tiles, not 6\""] $script]
eval $script
