# Slack survey of a routed level at SS
#
# Reads one level at SS and writes every setup endpoint with less than
# SURVEY_LIMIT_PS of slack (110 ps by default) to SURVEY_CSV, one row each:
#
#   level,kind,start,end,slack_ps,group,loss_833_ps
#
# kind is "port" when the path starts at an input port or ends at an output
# port and "register" otherwise (register to register, clock-gate enables,
# macro pins). loss_833_ps is what the path loses when the core period goes from
# 943 to 833 ps: all 110 ps for a register path, and for a port path 110 ps less
# the shrink of its outside budget (table below).
#
# SURVEY_LEVEL=collide_tile reads the tile alone: its database (SURVEY_ODB) and
# its extracted wires (SURVEY_SPEF), with FLOW_SDC. SURVEY_LEVEL=abacus_lbm reads
# the top flat through flow/abacus_lbm/flat_design.tcl (TOP_NETLIST, TOP_SPEF,
# TILE_NETLIST, TILE_SPEF, FLAT_SDC, FLAT_CORNER) and keeps the paths that start
# or end in the top's own logic or run from one tile to another; the paths wholly
# inside a tile belong to the tile's survey.
#
# The session fails when it reads no path, when the path search may have been
# cut short, or when its endpoints disagree with a walk over every endpoint.

set level $::env(SURVEY_LEVEL)
set csv $::env(SURVEY_CSV)
set limit_ps [expr {[info exists ::env(SURVEY_LIMIT_PS)] ? double($::env(SURVEY_LIMIT_PS)) : 110.0}]
if {$level ni {collide_tile abacus_lbm}} {
    error "SURVEY_LEVEL is '$level', not collide_tile or abacus_lbm"
}

# Read the level at SS
if {$level eq "collide_tile"} {
    set corner SS
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "SS"} {
        error "FLOW_CORNERS is '$::env(FLOW_CORNERS)', not SS"
    }
    # The kit's cells of the corner; flops come from the first threshold only
    set first_vt [lindex $::env(FLOW_VTS) 0]
    foreach vt $::env(FLOW_VTS) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            if {$group eq "SEQ" && $vt ne $first_vt} continue
            set files [glob -nocomplain $::env(FLOW_LIB)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
            if {[llength $files] != 1} {
                error "found [llength $files] Liberty files for $group $vt at SS"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach file [list $::env(SURVEY_ODB) $::env(SURVEY_SPEF) $::env(FLOW_SDC)] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    read_db $::env(SURVEY_ODB)
    # As the final stage does: constraints, wires, then the constraints again so
    # that the port budgets count from the mean arrival on the extracted tree
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    read_spef $::env(SURVEY_SPEF)
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    puts "survey: read $::env(SURVEY_ODB), $::env(SURVEY_SPEF) and $::env(FLOW_SDC) at SS"
} else {
    if {$::env(FLAT_CORNER) ne "SS"} {
        error "FLAT_CORNER is '$::env(FLAT_CORNER)', not SS"
    }
    source flow/abacus_lbm/flat_design.tcl
    puts "survey: read the flat top from $::env(TOP_NETLIST) and 8 x $::env(TILE_NETLIST) at SS"
}

# Units: the limit goes to the search in the session's time unit
set unit_seconds [sta::time_ui_sta 1.0]
set ps_per_unit [expr {$unit_seconds / 1e-12}]
set limit_ui [expr {$limit_ps / $ps_per_unit}]
puts [format "survey: time unit %g s, limit %.1f ps = %g units" $unit_seconds $limit_ps $limit_ui]

# Outside budgets of the port families in ps, at 943 and at 833 ps: a port path
# loses 110 ps of period and wins back what its budget shrinks. The top's come
# from its SDC and signoff/abacus_lbm_fast.limits.toml; the tile's are fractions
# of the period in its SDC (kept as fractions at 833) or fixed times (kept).
# A port matched by none stops the session.
set port_budgets {
    collide_tile {
        {^site_(in|out)_}                 518.65 458.15
        {^result_bus_(in|out)\[}          565.8  499.8
        {^rowbuf_read_data\[}             209.8  209.8
        {^rowbuf_}                        120    120
        {^(cfg_|core_rst_n$)}             471.5  416.5
        {^(scan_en$|scan_in\[)}           471.5  416.5
        {^scan_out\[}                     188.6  166.6
    }
    abacus_lbm {
        {^(s_axis_|m_axis_)}              377    333
        {^result_bus_(in|out)\[}          472    417
        {^scan_in\[}                      377    333
        {^(ahb_|fabric_rst_n$)}           1125   1125
        {^core_rst_n$}                    0      0
    }
}

# Name an object's pin, and the instance that holds it (a port is its own)
proc pin_name {pin} { get_full_name $pin }
proc is_port {name} {
    if {[string first / $name] >= 0} { return 0 }
    if {![llength [get_ports -quiet $name]]} {
        error "'$name' has no hierarchy divider and is no port"
    }
    return 1
}
proc instance_of {name} {
    set at [string last / $name]
    expr {$at < 0 ? $name : [string range $name 0 [expr {$at - 1}]]}
}

proc port_loss {port} {
    foreach {pattern before after} [dict get $::port_budgets $::level] {
        if {[regexp $pattern $port]} {
            # core_rst_n at the top carries a bound of half a period instead
            if {$::level eq "abacus_lbm" && $port eq "core_rst_n"} { return 55.0 }
            return [expr {110.0 - ($before - $after)}]
        }
    }
    error "port $port has no outside budget in the survey's table"
}

# Groups: the first rule whose start and end patterns match names the path's
# cause. A path that no rule names goes to "other", which is printed.
set rules {
    collide_tile {
        {register equilibrium_brackets  {}  {^u_collision\.stage(5_bracket_|6_deviation)}}
        {register squares               {}  {^u_collision\.stage4_}}
        {register moments               {}  {^u_collision\.stage3_}}
        {register relaxation            {}  {^u_collision\.out_}}
        {register collision_clock_gates {}  {^u_collision\.u_stage\d_gate}}
        {register window                {}  {^u_window\.}}
        {register pull                  {}  {^u_pull\.}}
        {register row_delay             {}  {^u_row_delay\.}}
        {register input_register        {}  {^u_input_register\.}}
        {register output_register       {}  {^u_output_register\.}}
        {port     port_site_stream      {^site_in_}          {}}
        {port     port_site_stream      {}  {^site_out_}}
        {port     port_result_bus       {^result_bus_in}     {}}
        {port     port_result_bus       {}  {^result_bus_out}}
        {port     port_rowbuf           {^rowbuf_}           {}}
        {port     port_rowbuf           {}  {^rowbuf_}}
        {port     port_config           {^(cfg_|core_rst_n)} {}}
        {port     port_scan_out         {}  {^scan_out}}
        {port     port_scan_in          {^scan_}             {}}
    }
    abacus_lbm {
        {register writer_entry_gate     {^g_tile\[7\]\.u_tile/u_output_register\.site_out_} {^u_writer\.u_entry_gate\.}}
        {register tile7_to_writer       {^g_tile\[7\]\.u_tile/}  {^u_writer\.}}
        {port     feeder_stream_inputs  {^s_axis_}               {^u_feeder\.}}
        {port     writer_ready          {^m_axis_tready}         {^u_writer\.}}
        {port     writer_stream_outputs {}  {^(m_axis_|s_axis_tready)}}
        {port     result_bus_out        {^g_tile\[7\]\.u_tile/}  {^result_bus_out}}
        {port     result_bus_in         {^result_bus_in}         {}}
        {port     ahb                   {^(ahb_|fabric_rst_n)}   {}}
        {port     ahb                   {}  {^ahb_}}
        {port     core_reset            {^core_rst_n}            {}}
        {port     scan_in               {^scan_}                 {}}
        {register feeder_to_tile0       {^u_feeder\.}            {^g_tile\[0\]\.u_tile/}}
        {register tile_to_tile          {^g_tile\[\d\]\.u_tile/} {^g_tile\[\d\]\.u_tile/}}
        {register row_buffers           {}  {^g_tile\[\d\]\.u_buffer}}
        {register row_buffers           {^g_tile\[\d\]\.u_buffer} {}}
        {register writer_packer         {^u_writer\.u_packer\.}  {^u_writer\.u_packer\.}}
        {register writer_to_run_control {^u_writer\.}            {^u_run_control\.}}
        {register run_control_to_feeder {^u_run_control\.}       {^u_feeder\.}}
        {register feeder                {}  {^u_feeder\.}}
        {register writer                {}  {^u_writer\.}}
        {register run_control           {}  {^u_run_control\.}}
        {register config                {}  {^u_config\.}}
    }
}

proc group_of {kind start end} {
    foreach rule [dict get $::rules $::level] {
        lassign $rule rule_kind group start_pattern end_pattern
        if {$rule_kind ne $kind} continue
        if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
        if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
        return $group
    }
    return other
}

# Tile of a name in the flat top, "" for the top's own logic and ports
proc tile_of_name {name} {
    if {[regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> tile]} { return $tile }
    return ""
}

# Find the paths. The search gives the worst path of each endpoint and path
# group; a count at the cap could mean a cut list.
set cap 1000000
set paths [find_timing_paths -path_delay max -group_path_count $cap -endpoint_path_count 1 -slack_max $limit_ui]
puts "survey: the search found [llength $paths] paths under [format %.1f $limit_ps] ps"
if {![llength $paths]} {
    error "the search found no path under $limit_ps ps"
}
if {[llength $paths] >= $cap} {
    error "the search returned $cap paths, its cap, so the list may be cut"
}

# In the flat top, the worst path into a tile's register may lie inside the tile
# and hide a path from outside. Search again through each tile's inputs, so that
# every endpoint keeps its worst path from the top or another tile.
if {$level eq "abacus_lbm"} {
    foreach tile $tiles {
        set inputs [get_pins -quiet -of_objects [get_cells $tile] -filter "direction == input"]
        set inputs [lmap pin $inputs { if {[regexp {/core_clk$} [get_full_name $pin]]} continue; set pin }]
        if {![llength $inputs]} {
            error "found no input pins of $tile"
        }
        # The same search without the limit must see a path, or it reads nothing
        if {![llength [find_timing_paths -path_delay max -through $inputs -group_path_count 1 -endpoint_path_count 1]]} {
            error "no timed path runs through the inputs of $tile"
        }
        set through [find_timing_paths -path_delay max -through $inputs -group_path_count $cap \
            -endpoint_path_count 1 -slack_max $limit_ui]
        if {[llength $through] >= $cap} {
            error "the search through $tile returned $cap paths, its cap, so the list may be cut"
        }
        puts "survey: [llength $through] paths under [format %.1f $limit_ps] ps through the [llength $inputs] inputs of $tile"
        lappend paths {*}$through
    }
}

set rows {}
set seen {}
set skipped_inside 0
foreach path $paths {
    set start [pin_name [get_property $path startpoint]]
    set end [pin_name [get_property $path endpoint]]
    set slack_ps [expr {[get_property $path slack] * $ps_per_unit}]
    if {$slack_ps >= $limit_ps} {
        error "path to $end has $slack_ps ps, over the limit"
    }
    set start_port [is_port $start]
    set end_port [is_port $end]
    set kind [expr {$start_port || $end_port ? "port" : "register"}]
    if {$level eq "abacus_lbm" && !$start_port && !$end_port} {
        set start_tile [tile_of_name $start]
        set end_tile [tile_of_name $end]
        if {$start_tile ne "" && $start_tile eq $end_tile} {
            incr skipped_inside
            continue
        }
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    if {$kind eq "port"} {
        set loss [port_loss [expr {$start_port ? $start : $end}]]
        if {$start_port && $end_port} {
            set loss [expr {max($loss, [port_loss $end])}]
        }
    } elseif {$start_clock eq "fabric_clk" && $end_clock eq "fabric_clk"} {
        set loss 0.0
    } else {
        set loss 110.0
    }
    set group [group_of $kind [instance_of $start] [instance_of $end]]
    if {[dict exists $seen $end]} {
        # The same endpoint in a second path group: keep the worse
        set kept [dict get $seen $end]
        if {$slack_ps >= [lindex $rows $kept 4]} continue
        lset rows $kept [list $level $kind $start $end $slack_ps $group $loss]
        continue
    }
    dict set seen $end [llength $rows]
    lappend rows [list $level $kind $start $end $slack_ps $group $loss]
}
if {$skipped_inside} {
    puts "survey: $skipped_inside paths lie wholly inside one tile and belong to the tile's survey"
}
if {![llength $rows]} {
    error "no path of the level is left under $limit_ps ps"
}

# Check the list against a walk over every endpoint: in the tile, the same
# endpoints at the same slack; in the flat top, the same endpoints of the top's
# own logic at the same slack, and no tile endpoint listed better than its worst
set walked 0
set listed_own 0
foreach row $rows {
    if {$level eq "collide_tile" || [tile_of_name [lindex $row 3]] eq ""} { incr listed_own }
}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    set slack_ps [expr {$slack * $ps_per_unit}]
    if {$slack_ps >= $limit_ps} continue
    set name [get_full_name $pin]
    # An unloaded cell output counts as an endpoint to the timer but ends no check
    if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} continue
    if {$level eq "abacus_lbm" && [tile_of_name $name] ne ""} {
        if {[dict exists $seen $name] && [lindex $rows [dict get $seen $name] 4] < $slack_ps - 0.05} {
            error "endpoint $name: the list has [lindex $rows [dict get $seen $name] 4] ps, below its worst $slack_ps ps"
        }
        continue
    }
    incr walked
    if {![dict exists $seen $name]} {
        error "endpoint $name has [format %.1f $slack_ps] ps and is missing from the list"
    }
    set listed [lindex $rows [dict get $seen $name] 4]
    if {abs($listed - $slack_ps) > 0.05} {
        error "endpoint $name: the list has $listed ps, the walk $slack_ps ps"
    }
}
if {$walked != $listed_own} {
    error "the walk found $walked endpoints under the limit and the list has $listed_own"
}
set worst_ps [expr {[sta::worst_slack -max] * $ps_per_unit}]
set listed_worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 4 }]]
puts [format "survey: %d endpoints listed (%d outside the tiles, as the walk over %d endpoints found); worst %.1f ps, the timer's worst %.1f ps" \
    [llength $rows] $listed_own [llength [sta::endpoints]] $listed_worst $worst_ps]
if {$level eq "collide_tile" && abs($listed_worst - $worst_ps) > 0.05} {
    error "the list's worst differs from the timer's worst"
}

# Write the CSV, worst first
file mkdir [file dirname $csv]
set out [open $csv.partial w]
puts $out "level,kind,start,end,slack_ps,group,loss_833_ps"
set others 0
foreach row [lsort -real -index 4 $rows] {
    lassign $row row_level kind start end slack group loss
    if {$group eq "other"} {
        incr others
        puts [format "survey: other: %s -> %s %.1f ps" $start $end $slack]
    }
    foreach field [list $start $end] {
        if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
            error "name $field holds a comma or quote"
        }
    }
    puts $out [format "%s,%s,%s,%s,%.1f,%s,%.1f" $row_level $kind $start $end $slack $group $loss]
}
close $out
file rename -force $csv.partial $csv
set groups {}
foreach row $rows { dict incr groups [lindex $row 5] }
dict for {group count} $groups {
    puts "survey: group $group $count"
}
puts "survey: $others paths in group other"
puts "survey: wrote [llength $rows] rows to $csv"
