# Session setup

set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

source flow/$block/setup.tcl

# Liberty of the corner; flops come from the first threshold only
set corner $::env(FLOW_CORNERS)
set liberty [glob $::env(FLOW_LIB)/asap7sc7p5t_SEQ_[lindex $::env(FLOW_VTS) 0]_${corner}_nldm_*.lib]
foreach vt $::env(FLOW_VTS) {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty {*}[glob $::env(FLOW_LIB)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
}
foreach file $liberty {
    read_liberty $file
}

# Cells kept out of synthesis stay out of repair too
set_dont_use $::env(FLOW_DONT_USE)

# Read the previous stage with its constraints and wire parasitics
proc load_stage {} {
    read_db $::env(FLOW_INPUT)
    read_sdc $::env(FLOW_SDC)
    set_wire_parasitics
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Save a stage and say where it went
proc save_stage {name} {
    keep_spare_sizes
    write_db $::build/$name.odb
    puts "stage $name saved"
}

# Put back the master of any spare clock gate or flop that a repair resized.
# The tree builder must reach their clock pins, so they carry no dont_touch,
# and this list keeps them at the size that the floorplan gave them.
set spare_sizes {clock_gate ICGx1_ASAP7_75t_L flop_0 SDFHx1_ASAP7_75t_L flop_1 SDFHx1_ASAP7_75t_L}
proc keep_spare_sizes {} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> role] || ![dict exists $::spare_sizes $role]} continue
        set master [dict get $::spare_sizes $role]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    if {$restored} { puts "spare cells: $restored resized cells put back to their masters" }
}

# Wire parasitics of the kit
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Timing, area and threshold mix at the end of a stage
proc report_stage {name} {
    set file $::reports/$name.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -through [all_inputs] -digits 1 >> $file
    report_checks -path_delay max -to [all_outputs] -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_design_area >> $file
    set total 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match "CORE*" [$master getType]] || [string match "*WELLTAP*" [$master getType]]} {
            continue
        }
        incr total
        if {[string match $::fast_vt [$master getName]]} {
            incr fast
        }
    }
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set summary [format "stage %s: wns %.1f ps, tns %.1f ps, cells %d, %s %.1f%%" $name $wns $tns $total $::fast_vt [expr {100.0 * $fast / $total}]]
    puts $summary
    set out [open $file a]
    puts $out $summary
    close $out
}

# Scan twin of a flop: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L; "" for other cells
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFH$size$suffix]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}
