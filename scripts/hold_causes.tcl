# Hold buffers by cause

set layout $::env(CELLS_LAYOUT)
set platform $::env(PLATFORM_DIR)

# Check the files
set views [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(FLOW_VTS) {
    lappend views $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
lappend views $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
    lappend views $::env(TILE_VIEWS)/collide_tile.lef
}
foreach file [concat [list $layout] $views] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# Read the layout
puts "Layout: $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach file $views { read_lef $file }
    read_def $layout
}
set block [ord::get_db_block]
set level [$block getName]

proc plain {name} {
    string map {\\ {}} $name
}

proc pin_base {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $default
}

proc is_hold {name} {
    regexp {^hold\d+$} $name
}

# Buffers and inverters with one input and one output
set buffer_cells [dict create]
proc is_buffer {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $::buffer_cells $cell]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        dict set ::buffer_cells $cell [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} $cell] \
            && $inputs == 1 && $outputs == 1}]
    }
    dict get $::buffer_cells $cell
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_flop {cell} {
    regexp {^(SDF|DFF)} $cell
}

proc is_latch {cell} {
    regexp {^(DLL|DHL)} $cell
}

proc tile_name {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^g_tile\[(\d+)\]} $name -> index]} { return "g_tile\[$index\]" }
    return $name
}

proc unit_of {inst} {
    if {[regexp {^([A-Za-z]\w*)(\[\d+\])?\.} [plain [$inst getName]] -> unit]} { return $unit }
    return $::level
}

# Name a load by unit and pin
proc load_label {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$cell eq "collide_tile"} { return "[tile_name $inst] [pin_base $pin]" }
    if {[$master isBlock]} { return "macro [pin_base $pin]" }
    if {[is_latch $cell]} { return "[unit_of $inst] latch $pin" }
    if {[is_flop $cell]} { return "[unit_of $inst] register $pin" }
    if {[regexp {^ICG} $cell]} { return "[unit_of $inst] clock gate $pin" }
    return "[unit_of $inst] logic"
}

# Walk back through buffers and inverters to the driving pin
proc trace_back {net} {
    set buffers {}
    set holds {}
    while {1} {
        if {$net eq "NULL"} { return [list open "unconnected" NULL $buffers $holds] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] NULL $buffers $holds] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list open "[plain [$net getName]] without a driver" NULL $buffers $holds] }
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        set cell [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_buffer $inst]} {
            if {$name in $buffers} { return [list open "loop through $name" NULL $buffers $holds] }
            lappend buffers $name
            if {[is_hold $name]} { lappend holds $name }
            set net [input_net $inst]
            continue
        }
        if {[is_flop $cell] && $pin eq "QN"} { return [list flop $name $driver $buffers $holds] }
        if {[is_latch $cell] && $pin eq "Q"} { return [list lockup $name $driver $buffers $holds] }
        if {$cell eq "collide_tile"} { return [list tile "[tile_name $inst] $pin" $driver $buffers $holds] }
        return [list open "$name ($cell) pin $pin" $driver $buffers $holds]
    }
}

# Walk up a clock to its gate or port
set branch_of_net [dict create]
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set passed {}
    set branch ""
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[dict exists $::branch_of_net $key]} {
            set branch [dict get $::branch_of_net $key]
            break
        }
        lappend passed $key
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} {
            set branch $port
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
            set branch [plain [$inst getName]]
            break
        }
        if {![is_buffer $inst] || [llength $passed] > 64} break
        set net [input_net $inst]
    }
    foreach key $passed { dict set ::branch_of_net $key $branch }
    return $branch
}

# Follow a net forward to its first loads
proc trace_forward {net} {
    set buffers 0
    set holds {}
    set loads [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict incr loads "port [pin_base [$bterm getName]]" }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                incr buffers
                set name [plain [$inst getName]]
                if {[is_hold $name]} { lappend holds $name }
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                continue
            }
            dict incr loads [load_label $iterm]
        }
    }
    list $buffers $holds $loads
}

# Find the scan flops, lockup latches and clock gates
set flops {}
set latches {}
set gates {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
        lappend flops $inst
    } elseif {[is_latch $cell] && [string match scan_lockup_* [plain [$inst getName]]]} {
        lappend latches $inst
    } elseif {[string match ICG* $cell]} {
        lappend gates $inst
    }
}
puts "$level: [llength $flops] scan flops, [llength $latches] lockup latches, [llength $gates] clock gates"
if {![llength $flops]} {
    puts "FAIL: no scan flop (SDF cell) in $layout"
    exit 1
}

# Trace the clock pins
puts "Tracing the clock pins"
set branch [dict create]
set clock_misses {}
set clock_ports [dict create]
foreach inst [concat $flops $latches $gates] {
    set clock [$inst findITerm CLK]
    set name [plain [$inst getName]]
    if {$clock eq "NULL"} {
        lappend clock_misses "$name has no CLK pin"
        continue
    }
    set root [clock_branch $clock]
    if {$root eq ""} {
        lappend clock_misses "$name ([[$inst getMaster] getName]) CLK on [plain [[$clock getNet] getName]]"
        continue
    }
    if {$inst ni $gates} { dict set branch $name $root }
    if {[$block findBTerm $root] ne "NULL"} { dict set clock_ports $root 1 }
}
if {[llength $clock_misses]} {
    foreach miss [lrange $clock_misses 0 9] { puts "  no clock branch: $miss" }
    puts "FAIL: [llength $clock_misses] of [expr {[llength $flops] + [llength $latches] + [llength $gates]}] clock pins trace to no clock gate or clock port"
    exit 1
}
set branch_count [llength [lsort -unique [dict values $branch]]]
puts "  $branch_count branches, clock ports [join [dict keys $clock_ports] {, }]"

# Collect the ends of scan steps
# A step ends at a flop's SI, a lockup latch's D, a scan_out port or a tile's
# scan_in pin, so the chains' ends at the level's and the tiles' pins count too.
set ends {}
foreach {kind pin insts} [list flop SI $flops lockup D $latches] {
    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        lappend ends [list $kind [plain [$inst getName]] $net]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [pin_base [$bterm getName]] eq "scan_out"} {
        lappend ends [list port [$bterm getName] [$bterm getNet]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "collide_tile"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[pin_base $pin] eq "scan_in"} { lappend ends [list tile "[tile_name $inst] $pin" [$iterm getNet]] }
    }
}

# Classify the scan steps
puts "Tracing [llength $ends] scan steps"
set classes {
    across  "between different gate branches"
    within  "within one gate branch"
    from_port "from a port or tile pin"
    from_lockup "from a lockup latch"
    into_lockup "into a lockup latch"
    into_port "into a port or tile pin"
}
set steps [dict create]
set step_misses {}
set pairs [dict create]
set lockup_steps {}
set scan_holds [dict create]
foreach end $ends {
    lassign $end end_kind end_name net
    lassign [trace_back $net] kind source driver buffers holds
    if {$kind eq "open"} {
        lappend step_misses "$end_name from $source"
        continue
    }
    if {$kind in {flop lockup}} {
        if {![dict exists $branch $source]} {
            lappend step_misses "$end_name from $source, whose clock has no branch"
            continue
        }
        set source_branch [dict get $branch $source]
    }
    if {$end_kind in {port tile}} {
        set class into_port
    } elseif {$kind in {port tile}} {
        set class from_port
    } elseif {$kind eq "lockup"} {
        set class from_lockup
    } elseif {$end_kind eq "lockup"} {
        set class into_lockup
    } elseif {$source_branch eq [dict get $branch $end_name]} {
        set class within
    } else {
        set class across
        set pair "$source_branch -> [dict get $branch $end_name]"
        dict update pairs $pair entry {
            dict incr entry steps
            dict incr entry holds [llength $holds]
        }
    }
    if {$kind eq "lockup" || $end_kind eq "lockup"} {
        set to [expr {$end_kind eq "lockup" ? $end_name : "$end_name ($end_kind)"}]
        set to_branch [expr {[dict exists $branch $end_name] ? [dict get $branch $end_name] : "-"}]
        lappend lockup_steps [list "$source ($kind)" $source_branch $to $to_branch [llength $holds] [llength $buffers]]
    }
    dict update steps $class entry {
        dict incr entry steps
        if {[llength $holds]} { dict incr entry padded }
        dict incr entry buffers [llength $buffers]
        foreach hold $holds {
            dict incr entry holds
            if {![dict exists $scan_holds $hold]} { dict set scan_holds $hold $class }
        }
    }
}
if {[llength $step_misses]} {
    foreach miss [lrange $step_misses 0 9] { puts "  no source: $miss" }
    puts "FAIL: [llength $step_misses] of [llength $ends] scan steps trace to no flop, lockup latch, port or tile pin"
    exit 1
}

# Trace the ports and tile outputs
puts "Tracing the ports"
set buses [dict create]
set port_holds [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_ports $name]} continue
    set bus [pin_base $name]
    switch [$bterm getIoType] {
        INPUT {
            lassign [trace_forward $net] buffers holds loads
            set direction in
        }
        OUTPUT {
            lassign [trace_back $net] kind source driver passed holds
            set buffers [llength $passed]
            switch -glob $kind,$driver {
                port,* { set loads [dict create "port [pin_base $source]" 1] }
                *,NULL { set loads [dict create "no driver" 1] }
                default { set loads [dict create [load_label $driver] 1] }
            }
            set direction out
        }
        default continue
    }
    dict update buses "port $bus" entry {
        dict set entry direction $direction
        dict incr entry bits
        dict incr entry buffers $buffers
        dict incr entry holds [llength $holds]
        foreach {load number} $loads { dict incr entry "load $load" $number }
    }
    foreach hold $holds { dict set port_holds $hold 1 }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "collide_tile"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        lassign [trace_forward [$iterm getNet]] buffers holds loads
        dict update buses "[tile_name $inst] [pin_base [[$iterm getMTerm] getName]]" entry {
            dict set entry direction out
            dict incr entry bits
            dict incr entry buffers $buffers
            dict incr entry holds [llength $holds]
            foreach {load number} $loads { dict incr entry "load $load" $number }
        }
        foreach hold $holds { dict set port_holds $hold 1 }
    }
}

# Count all hold buffers
set all_holds 0
foreach inst [$block getInsts] {
    if {[is_hold [plain [$inst getName]]]} { incr all_holds }
}

# Print the scan steps
set line [string repeat - 86]
puts $line
puts "Scan steps of $level in [file tail $layout]"
puts [format "%-36s %8s %10s %14s %10s" "step" "steps" "with hold" "hold buffers" "buffers"]
puts $line
set totals {0 0 0 0}
foreach {class label} $classes {
    set entry [value_or $steps $class {}]
    set row [lmap key {steps padded holds buffers} { value_or $entry $key 0 }]
    set totals [lmap total $totals value $row { expr {$total + $value} }]
    puts [format "%-36s %8d %10d %14d %10d" $label {*}$row]
}
puts $line
puts [format "%-36s %8d %10d %14d %10d" "all steps" {*}$totals]
puts $line
puts "Buffers count every buffer and inverter on a step, hold buffers among them."
if {[lindex $totals 2] != [dict size $scan_holds]} {
    puts "[lindex $totals 2] hold buffers on steps are [dict size $scan_holds] cells, some serving more than one step"
}

# Print the worst gate pairs
if {[dict size $pairs]} {
    puts "Steps between branches by pair, most hold buffers first"
    set rows [lmap {pair entry} $pairs { list $pair [dict get $entry steps] [value_or $entry holds 0] }]
    set rows [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $rows]]
    foreach row [lrange $rows 0 9] {
        puts [format "  %-72s %6d steps %6d hold" {*}$row]
    }
    if {[llength $rows] > 10} { puts "  and [expr {[llength $rows] - 10}] pairs more" }
}

# Print the lockup latch steps
if {[llength $lockup_steps]} {
    puts "Steps through lockup latches"
    foreach row $lockup_steps {
        lassign $row from from_branch to to_branch holds buffers
        puts "  $from on $from_branch -> $to on $to_branch: $holds hold, $buffers buffers"
    }
}

# Print the port paths
puts $line
puts "Port paths of $level: input buses to their first loads, output buses from their last driver"
puts [format "%-12s %-30s %3s %5s %6s %8s  %s" level bus dir bits hold buffers "main loads or source"]
puts $line
foreach key [lsort [dict keys $buses]] {
    set entry [dict get $buses $key]
    set kinds {}
    foreach {field number} $entry {
        if {[string match "load *" $field]} { lappend kinds [list [string range $field 5 end] $number] }
    }
    set kinds [lsort -integer -decreasing -index 1 $kinds]
    set main [lindex $kinds 0 0]
    if {[llength $kinds] > 1} { append main " +[expr {[llength $kinds] - 1}]" }
    set bus [regsub {^port } $key {}]
    set holds [value_or $entry holds 0]
    set buffers [value_or $entry buffers 0]
    # Skip bare tile-to-tile and tile-to-macro wires
    set feeds_logic 0
    foreach kind $kinds {
        if {![regexp {^(g_tile\[\d+\]|macro) } [lindex $kind 0]]} { set feeds_logic 1 }
    }
    if {![string match "port *" $key] && !$buffers && !$feeds_logic} continue
    puts [format "%-12s %-30s %3s %5d %6d %8d  %s" $level $bus [dict get $entry direction] \
        [dict get $entry bits] $holds $buffers $main]
}
puts $line
puts "Clock ports are left out, and so are tile outputs wired to tiles or macros without a buffer."

# Print the summary
# A hold buffer that serves more than one path counts once, for the first scan
# step that reaches it, else for the port paths.
set counted [dict create]
dict for {hold class} $scan_holds { dict incr counted $class }
set on_scan [dict size $scan_holds]
set on_ports 0
foreach hold [dict keys $port_holds] {
    if {![dict exists $scan_holds $hold]} { incr on_ports }
}
set other_scan [expr {$on_scan - [value_or $counted across 0] - [value_or $counted within 0]}]
puts [format "Summary %s %s: %d hold buffers, %d on scan steps (%d across gate branches, %d within one, %d other), %d on port paths, %d elsewhere" \
    $level [file tail $layout] $all_holds $on_scan [value_or $counted across 0] [value_or $counted within 0] \
    $other_scan $on_ports [expr {$all_holds - $on_scan - $on_ports}]]
puts "PASS: every scan step of $level traced to its source and every clock pin to its branch"
exit 0
