# Clock tree and repair

source flow/common/setup.tcl

# Read the fast corner beside the slow one
set fast_liberty [lmap file $liberty { string map {_SS_ _FF_} $file }]
foreach file $fast_liberty {
    read_liberty $file
}
load_stage

# Time the functional and shift modes at both corners
proc load_modes {} {
    set_mode func
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    if {[llength [sta::scenes]] < 4} {
        define_scene func_SS -mode func -liberty $::liberty
        define_scene func_FF -mode func -liberty $::fast_liberty
        define_scene shift_SS -mode shift -liberty $::liberty
        define_scene shift_FF -mode shift -liberty $::fast_liberty
    }
}
load_modes

# Rename nets that share a name with an instance, such as those of the scan enable
# tree; Verilog readers refuse the netlist otherwise
set db_block [ord::get_db_block]
set renamed 0
foreach net [$db_block getNets] {
    if {[$db_block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "cts: $renamed nets renamed apart from instances"

# Buffer the input ports, so that the level above sees one buffer's load at each;
# repair leaves these buffers in place
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the outputs that a latch or gate drives directly, such as scan_out from
# the lockup latches, and keep these buffers through repair
set buffered 0
foreach port [all_outputs] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {$driver ne "" && ![regexp {^(BUF|INV|TIE)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set buffer [insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name output_buffer -net_name output_net]
        set_dont_touch $buffer
        incr buffered
    }
}
puts "cts: $buffered output ports buffered"
detailed_placement
estimate_parasitics -placement

# Build the tree
source flow/$block/clock.tcl

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
load_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with 10 ps in hand at every corner and in both modes;
# timing flat at the top reads hold inside the tile some 5 ps worse
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $reports/4_cts_skew.rpt
foreach scene {func_SS func_FF shift_SS shift_FF} {
    report_check_types -scenes $scene -max_delay -min_delay -max_slew -max_capacitance -digits 1 > $reports/4_cts_$scene.rpt
}
report_stage 4_cts
save_stage 4_cts
