# Core clock skew across the hierarchy

set limit $::env(SKEW_LIMIT)
source flow/abacus_lbm/flat_design.tcl

# Late arrival of the rising edge at every register and macro clock pin of
# core_clk, the tiles' registers included
set groups {top {} tiles {} macros {}}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
        set group macros
    } elseif {[string match g_tile*.u_tile/* $name]} {
        set group tiles
    } else {
        set group top
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
}

set all {}
dict for {group times} $groups {
    if {![llength $times]} {
        error "no $group clock pins on core_clk"
    }
    puts [format "clock skew: %-6s %6d pins, %6.1f to %6.1f ps" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend all {*}$times
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "clock skew: %.1f ps over %d pins at %s, limit %.1f ps" $skew [llength $all] $corner $limit]
if {$skew > $limit} {
    puts "clock skew: FAIL"
    exit 1
}
puts "clock skew: PASS"
