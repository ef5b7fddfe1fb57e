# Abacus-LBM power estimate of one netlist

source flow/common/setup.tcl
read_kit_lefs
set design $::env(POWER_TOP)
if {$design eq $block} {
    read_level_lefs
    read_level_liberty $corner
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# Clock at speed, data nets switching in a fifth of the cycles, a micron or
# so of wire on each net
set period 943
set data_activity 0.2
set wire_load 1.0
create_clock -name core_clk -period $period [get_ports core_clk]
if {[llength [get_ports -quiet fabric_clk]]} {
    create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
}
set_power_activity -global -activity $data_activity
set_load $wire_load [get_nets *]

with_output_to_variable text { report_power }
puts $text
set power 0.0
foreach group {Sequential Combinational Clock} {
    if {![regexp "\n$group +\\S+ +\\S+ +\\S+ +(\\S+)" $text -> watts]} {
        error "report_power gave no $group row"
    }
    set power [expr {$power + $watts * 1e3}]
}

# Tree allowance: buffers and wires at twice the flops' clock pins, every cycle
set registers {}
foreach register [all_registers -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} { lappend registers $register }
}
set pins 0.0
foreach register $registers {
    set cell [get_property $register ref_name]
    if {![info exists clock_pin($cell)]} {
        set clock_pin($cell) 0.0
        foreach port [get_lib_pins -quiet */$cell/CLK] {
            set clock_pin($cell) [get_property $port capacitance]
        }
    }
    set pins [expr {$pins + $clock_pin($cell)}]
}
set supply 0.7
set tree [expr {2 * $pins * 1e-15 * $supply * $supply / ($period * 1e-12) * 1e3}]

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
}
set out [open $::env(POWER_REPORT) w]
puts $out [format "design %s\ncells %d\nregisters %d\nlogic_mw %.3f\ntree_mw %.3f" \
    $design $cells [llength $registers] $power $tree]
close $out
puts [format "power estimate %s: %d cells, %d registers, %.2f mW logic, %.2f mW clock tree" \
    $design $cells [llength $registers] $power $tree]
