# Abacus-LBM six-tile top routed ECO

# Release 1.5's ECO, with the read stream's tap free to take its delay
# buffers. The clock stage keeps every trunk cell under dont_touch, the tap
# included, and release 1.5's routed lead (39.7 ps) never reached the 40 ps
# limit, so the insertion was never run there. At six tiles the routed lead
# is 42.4 ps, and the first insertion stopped on the tap's dont_touch
# (RSZ-3017), as did one on its input net. Both are held again once the
# buffers are in.
set release_stage flow/abacus_lbm/eco.tcl
set file [open $release_stage]
set script [read $file]
close $file

set open_text "if \{\$lead > \$lead_limit\} \{\n"
set close_text "    puts \[format \"eco: %d delay buffers of about %.1f ps ahead of the tap\" \$count \$step\]\n\}\n"
foreach text [list $open_text $close_text] {
    set at [string first $text $script]
    if {$at < 0 || [string first $text $script [expr {$at + 1}]] >= 0} {
        error "$release_stage: '[string trim $text]' is not found once"
    }
}
set free "set tap_input \[\[\$tap findITerm A\] getNet\]\n\$tap setDoNotTouch 0\n\$tap_input setDoNotTouch 0\n"
set hold "\$tap setDoNotTouch 1\n\$tap_input setDoNotTouch 1\n"
set script [string map [list $open_text "$free$open_text" $close_text "$close_text$hold"] $script]
eval $script
