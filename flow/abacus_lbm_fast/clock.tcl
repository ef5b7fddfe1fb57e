# Abacus-LBM top clock tree, 1.2 GHz grade

# Run release 1.5's clock stage with the read stream's registers aimed 22 ps
# ahead of the mean. With its balance tolerance of 8 ps their lead then stays
# within 30 ps, under the port-skew bound of 41.65 ps at 833 ps.
set release_stage flow/abacus_lbm/clock.tcl
set file [open $release_stage]
set script [read $file]
close $file
if {[regsub -all -line {^set input_advance 35$} $script {set input_advance 22} script] != 1} {
    error "no lead setting found in $release_stage"
}
eval $script
