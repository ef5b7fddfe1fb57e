# Synthesis

# Settings from the environment
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries; the first sets the units
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Price the leakiest threshold up, which bounds its share of the cells, and lengthen
# paths by a margin for what placement loses
set figures {}
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
    lappend figures leak_price $::env(SYNTH_LEAK_PRICE)
}
if {[info exists ::env(SYNTH_MARGIN)] && $::env(SYNTH_MARGIN) ne ""} {
    lappend figures derate $::env(SYNTH_MARGIN)
}
if {[llength $figures]} {
    set_layout_estimate -figures $figures
}

# Keep every register of the source, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the design
set files {}
foreach line [split [read [open $::env(SYNTH_FILE_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
read_rtl -top $top {*}$files
link_design $top

# Keep the instantiated clock gates as they are
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints; port budgets count from the registers' clock, so no tree latency is added
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT)

# Reports
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -digits 1 > $reports/timing.rpt
report_wns -digits 1 >> $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt

# Share of the fastest threshold, which must stay within its limit
set total 0
set fast 0
foreach cell [get_cells *] {
    incr total
    if {[string match $::env(SYNTH_FAST_VT) [get_property $cell ref_name]]} {
        incr fast
    }
}
set share [expr {double($fast) / $total}]
puts [format "Cells %d, %s %d (%.1f%%), limit %.0f%%" $total $::env(SYNTH_FAST_VT) $fast [expr {100 * $share}] [expr {100 * $::env(SYNTH_FAST_VT_LIMIT)}]]
if {$share > $::env(SYNTH_FAST_VT_LIMIT)} {
    error "the fastest threshold takes [format %.1f [expr {100 * $share}]]% of the cells"
}

write_netlist -flat -noattr $output
