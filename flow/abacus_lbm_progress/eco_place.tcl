# Run-progress ECO: new cells, placement, clocks and scan

source flow/common/setup.tcl
source flow/abacus_lbm/corners.tcl
load_stage
source flow/abacus_lbm_progress/eco_common.tcl
source $::env(ECO_CELLS)
set new_names {}

# Start registers by their RTL name, and the patched netlist's names for the
# new ones, so that both netlists name each register alike
set register_of {}
foreach inst [$db_block getInsts] {
    if {[regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
        dict set register_of $rtl_name $inst
    }
}
proc register {name} {
    global register_of
    if {![dict exists $register_of $name]} { error "the start has no register $name" }
    dict get $register_of $name
}
set patched_name {}
set stream [open $::env(PATCHED_NETLIST)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*\w+\s+\\(\S+)\$(\S+)\s+\(} $line -> rtl_name suffix]} {
        dict set patched_name $rtl_name "$rtl_name\$$suffix"
    }
}
close $stream

proc output_net {iterm name} {
    global db_block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
        $iterm connect $net
    }
    return $net
}

# Where a tap comes from. A register's QN or D, a pin of a cell, or an input
# port, which is taken after its port buffer.
proc port_net {name} {
    global db_block
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { return [list [$output getNet] [$iterm getInst]] }
            }
        }
    }
    error "port $name has no port buffer"
}

proc tap {spec} {
    lassign $spec kind name pin
    switch $kind {
        qn {
            set inst [register $name]
            return [list [output_net [$inst findITerm QN] "eco_progress_[string map {. _ [ _ ] _} $name]_qn"] $inst]
        }
        d {
            set inst [register $name]
            return [list [[$inst findITerm D] getNet] $inst]
        }
        pin {
            set inst [$::db_block findInst $name]
            if {$inst eq "NULL"} { error "the start has no cell $name" }
            return [list [[$inst findITerm $pin] getNet] $inst]
        }
        port { return [port_net $name] }
    }
    error "tap kind $kind"
}

# Taps of the ECO logic's inputs; the resets anchor no cell
set taps [dict create \
    core_reset {qn u_core_reset.u_sync.stage2} \
    fabric_reset {qn u_fabric_reset.u_sync.stage2} \
    bus_reset_n {port fabric_rst_n} \
    m_axis_tvalid_n {qn u_writer.u_packer.m_axis_tvalid} \
    m_axis_tlast_n {qn u_writer.u_packer.m_axis_tlast} \
    m_axis_tready {port m_axis_tready} \
    copy_load {pin u_run_control.u_copy_gate.u_icg ENA} \
    frame_error_n {qn u_run_control.frame_error} \
    busy_n {qn u_run_control.busy} \
    ahb_sel {port ahb_sel} \
    ahb_trans1 {port {ahb_trans[1]}} \
    ahb_ready {port ahb_ready} \
    ahb_write {port ahb_write} \
    ahb_wdata0 {port {ahb_wdata[0]}} \
    ahb_readyout_n {qn u_config.ahb_readyout} \
    ahb_resp_n {qn u_config.ahb_resp} \
    phase_write_n {qn u_config.phase_write} \
    phase_refused_n {qn u_config.phase_refused} \
    control_enable_n {qn u_config.control_enable} \
    ready_sync_n {qn {u_config.u_status_sync.stage2[0]}} \
    start_pending_n {qn u_config.start_pending} \
    readyout_d_base {d u_config.ahb_readyout} \
    resp_d_base {d u_config.ahb_resp}]
for {set i 0} {$i < 16} {incr i} {
    dict set taps "rows_last_n\[$i\]" [list qn "u_run_control.rows_last\[$i\]"]
    dict set taps "run_strips_n\[$i\]" [list qn "u_run_control.run_strips\[$i\]"]
    dict set taps "rdata_d_base\[$i\]" [list d "u_config.ahb_rdata\[$i\]"]
}
for {set i 0} {$i < 3} {incr i} {
    dict set taps "state_n\[$i\]" [list qn "u_run_control.state\[$i\]"]
    dict set taps "ahb_size\[$i\]" [list port "ahb_size\[$i\]"]
}
for {set i 0} {$i < 4} {incr i} {
    dict set taps "phase_index_n\[$i\]" [list qn "u_config.phase_index\[$i\]"]
}
for {set i 0} {$i < 8} {incr i} {
    dict set taps "ahb_addr\[$i\]" [list port "ahb_addr\[$i\]"]
}
set unanchored {core_reset fabric_reset bus_reset_n}
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Outputs of the ECO logic replace the D-pin nets of these registers
set inserted [dict create readyout_d u_config.ahb_readyout resp_d u_config.ahb_resp]
for {set i 0} {$i < 16} {incr i} {
    dict set inserted "rdata_d\[$i\]" "u_config.ahb_rdata\[$i\]"
}

# Nets of the ECO logic: taps, the clocks (joined to leaf nets below) and new nets
global_route -start_incremental
set net_of {}
set anchor_of {}
set tap_buffers {}
set touched {}
set clock_ports {core_clock core_clk fabric_clock fabric_clk}
foreach entry $eco_ports {
    lassign $entry name direction
    if {[dict exists $clock_ports $name]} continue
    if {$direction eq "input"} {
        if {![dict exists $taps $name]} { error "ECO input $name has no tap" }
        lassign [tap [dict get $taps $name]] net source
        dict set touched [$net getName] $net
        if {$name ni $unanchored} { dict set anchor_of $name [centre $source] }
        if {![regexp {^(ahb_|bus_reset_n|m_axis_)} $name]} {
            dict set net_of $name $net
            continue
        }
        # Take a tap of a port, or of a register that drives one, through a
        # buffer beside its source, so that the port's path carries one small
        # load more and the ECO's wires hang on the buffer
        set label [string trim [string map {[ _ ] {}} $name] _]
        set buffer [odb::dbInst_create $db_block $tap_master "eco_progress_tap_$label"]
        dict set new_names [$buffer getName] 1
        [$buffer findITerm A] connect $net
        set tapped [odb::dbNet_create $db_block "eco_progress_tap_$label"]
        [$buffer findITerm Y] connect $tapped
        $buffer setLocation {*}[centre $source]
        $buffer setPlacementStatus PLACED
        lappend tap_buffers $buffer
        dict set net_of $name $tapped
    } else {
        if {![dict exists $inserted $name]} { error "ECO output $name replaces no D pin" }
        set net [odb::dbNet_create $db_block "eco_progress_[string map {[ _ ] {}} $name]"]
        dict set net_of $name $net
        dict set anchor_of $name [centre [register [dict get $inserted $name]]]
    }
}

# Cells, flops as their scan twins under the patched netlist's names
set new_flops {}
set clock_of {}
set cell_nets {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set rtl_name [lindex [split $name \$] 0]
        if {![dict exists $patched_name $rtl_name]} { error "the patched netlist has no register $rtl_name" }
        set inst_name [string map {[ \\[ ] \\]} [dict get $patched_name $rtl_name]]
        set master $twin
    } else {
        set inst_name "eco_progress_[string trim [string map {. _ [ _ ] _ \$ _} $name] _]"
    }
    set inst [odb::dbInst_create $db_block $master $inst_name]
    if {$inst eq "NULL"} { error "could not create $inst_name" }
    dict set new_names $inst_name 1
    set nets {}
    foreach {pin net_name} $pins {
        if {[dict exists $clock_ports $net_name]} {
            dict set clock_of $inst_name [dict get $clock_ports $net_name]
            continue
        }
        if {![dict exists $net_of $net_name]} {
            dict set net_of $net_name [odb::dbNet_create $db_block "eco_progress_net_[string trim [string map {[ _ ] _} $net_name] _]"]
        }
        [$inst findITerm $pin] connect [dict get $net_of $net_name]
        lappend nets $net_name
    }
    if {$twin ne ""} { lappend new_flops $inst }
    dict set cell_nets $inst_name $nets
}
puts "eco: [dict size $new_names] cells added, [llength $new_flops] of them scan flops"

# Put the ECO logic's outputs ahead of the registers' D pins
dict for {name register_name} $inserted {
    set pin [[register $register_name] findITerm D]
    dict set touched [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
    $pin connect [dict get $net_of $name]
}

# First places: each new register beside a register of the module that it
# joins, and each gate at the mean of its anchors and of the other new cells
# that it shares a net with, repeated until the places settle. A gate ahead of
# a start register's D pin is held beside that register, since it sits on the
# register's own paths.
set homes [dict create u_writer u_writer.u_packer.m_axis_tvalid u_run_control u_run_control.busy \
    u_config u_config.start_pending]
set point_of {}
set fixed {}
set die [$db_block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
dict for {inst_name nets} $cell_nets {
    dict set point_of $inst_name $middle
    set module [lindex [split $inst_name .] 0]
    if {[dict exists $homes $module]} {
        dict set point_of $inst_name [centre [register [dict get $homes $module]]]
        dict set fixed $inst_name 1
    }
}
set sharers {}
dict for {inst_name nets} $cell_nets {
    foreach net_name $nets { dict lappend sharers $net_name $inst_name }
}
for {set pass 0} {$pass < 40} {incr pass} {
    set next {}
    dict for {inst_name nets} $cell_nets {
        if {[dict exists $fixed $inst_name]} {
            dict set next $inst_name [dict get $point_of $inst_name]
            continue
        }
        set sx 0.0
        set sy 0.0
        set count 0
        foreach net_name $nets {
            if {[dict exists $anchor_of $net_name]} {
                set weight [expr {[dict exists $inserted $net_name] ? 50 : 2}]
                lassign [dict get $anchor_of $net_name] x y
                set sx [expr {$sx + $weight * $x}]
                set sy [expr {$sy + $weight * $y}]
                incr count $weight
            }
            foreach other [dict get $sharers $net_name] {
                if {$other eq $inst_name} continue
                lassign [dict get $point_of $other] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next $inst_name [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
        } else {
            dict set next $inst_name [dict get $point_of $inst_name]
        }
    }
    set point_of $next
}
dict for {inst_name point} $point_of {
    set inst [$db_block findInst $inst_name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# Legalize the new cells among locked start cells, with the fill lifted
set fill [lift_fill]
place_new_cells
set moved 0
dict for {inst_name point} $point_of {
    set moved [expr {max($moved, [distance $point [centre [$db_block findInst $inst_name]]])}]
}
puts [format "eco place: new cells legalized, %.1f um from their first place at most" [expr {double($moved) / $dbu}]]

source flow/abacus_lbm_progress/eco_scan.tcl

# Clocks: each new flop joins a leaf net of its own clock's ungated tree that
# clocks flops more than clock gates and no macro, at most eight new ones a
# leaf: a leaf that feeds clock gates or macros stands ahead of the registers,
# and each new sink delays its leaf a little. It takes the leaf of the start flop after it in its chain
# where it can, so that the scan step into that flop meets no skew, and else
# the nearest. The tree's cells stay as they are.
foreach clock {core_clk fabric_clk} {
    set leaves($clock) {}
    foreach net [$db_block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set flops 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} {
                set others 1000
                break
            }
            if {[string match SDFH* [$master getName]]} { incr flops } else { incr others }
        }
        if {$flops > $others} { lappend leaves($clock) [list $net [centre [$driver getInst]]] }
    }
    if {![llength $leaves($clock)]} { error "no leaf net of $clock clocks flops mostly" }
}
set joined {}
proc leaf_room {net} {
    global joined
    expr {![dict exists $joined [$net getName]] || [dict get $joined [$net getName]] < 8}
}
set shared 0
set farthest 0
foreach inst $new_flops {
    set clock [dict get $clock_of [$inst getName]]
    set net ""
    if {[dict exists $scan_next [$inst getName]]} {
        set next_net [[[dict get $scan_next [$inst getName]] findITerm CLK] getNet]
        if {[lsearch -exact -index 0 $leaves($clock) $next_net] >= 0 && [leaf_room $next_net]} {
            set net $next_net
            incr shared
        }
    }
    if {$net eq ""} {
        set best ""
        foreach leaf $leaves($clock) {
            lassign $leaf candidate point
            if {![leaf_room $candidate]} continue
            set reach [distance $point [centre $inst]]
            if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $candidate] }
        }
        if {$best eq ""} { error "no leaf of $clock has room for [$inst getName]" }
        set net [lindex $best 1]
    }
    [$inst findITerm CLK] connect $net
    set driver [[$net getFirstOutput] getInst]
    set farthest [expr {max($farthest, [distance [centre $driver] [centre $inst]])}]
    dict incr joined [$net getName]
    dict set touched [$net getName] $net
}
puts [format "eco clock: %d new flops on %d leaf nets, %d of them on the leaf of the start flop after them in the chain, %.1f um from the leaf buffer at most" \
    [llength $new_flops] [dict size $joined] $shared [expr {double($farthest) / $dbu}]]

# Fill the gaps beside the new cells, and route the touched nets again
restore_fill $fill [fill_masters]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: wires of [dict size $touched] start nets taken up for routing again"
check_placement -verbose

save_new_names
save_stage 5_4_eco_place

# The placed DEF, for the frozen check before any timing work. A tap buffer and
# its net share a name, which a Verilog reader refuses; the DEF gets the net
# renamed as the final stage does, after the database is saved.
foreach net [$db_block getNets] {
    if {[$db_block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
write_def $build/5_4_eco_place.def
