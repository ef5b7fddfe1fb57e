# Flat timing of the top with its tiles

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
source flow/abacus_lbm/flat_design.tcl

# Worst slack of the paths through two sets of pins; "" where none exists
proc worst {kind from to} {
    set paths [find_timing_paths -path_delay $kind -through $from -through $to -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

# Every path from one tile to the next, by interface
set out [open $report w]
puts $out "Flat timing at $corner"
puts $out [format "%-26s %-12s %10s %10s" "From -> to" Interface "Setup ps" "Hold ps"]
set failures 0
set checked 0
foreach upstream [lrange $tiles 0 end-1] downstream [lrange $tiles 1 end] {
    foreach {interface outputs inputs} {
        site {site_out_valid site_out_data[*] site_out_mark[*]} {site_in_valid site_in_data[*] site_in_mark[*]}
        bus {result_bus_out[*]} {result_bus_in[*]}
        scan {scan_out[*]} {scan_in[*]}
    } {
        set from [get_pins [lmap pin $outputs { string cat $upstream / $pin }]]
        set to [get_pins [lmap pin $inputs { string cat $downstream / $pin }]]
        set setup [worst max $from $to]
        set hold [worst min $from $to]
        if {$setup eq "" || $hold eq ""} {
            error "no path from $upstream to $downstream through the $interface pins"
        }
        set label "[string map {g_tile {} .u_tile {} \\ {}} $upstream] -> [string map {g_tile {} .u_tile {} \\ {}} $downstream]"
        set line [format "%-26s %-12s %10.1f %10.1f" $label $interface $setup $hold]
        puts $out $line
        puts "flat timing: $line"
        incr checked
        if {$setup < 0 || $hold < 0} { incr failures }
    }
}

# Worst paths of the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $out [format "Worst of the design: setup %.1f ps, hold %.1f ps" $setup $hold]
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts [format "flat timing: %d tile-to-tile interfaces, worst of the design setup %.1f ps, hold %.1f ps" $checked $setup $hold]
if {$setup < 0 || $hold < 0} { incr failures }
if {$failures} {
    puts "flat timing: FAIL at $corner, $failures negative slacks, see $report"
    exit 1
}
puts "flat timing: PASS at $corner"
