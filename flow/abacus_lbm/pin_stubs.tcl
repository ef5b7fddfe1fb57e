# Row-buffer pin stubs

# Reach each row-buffer pin from below by a short M4 stub ending in a via to
# M5. After the quarter turn the pins face south, and a via inside a pin puts
# its M4 enclosure within a corner spacing of the macro's own supply straps,
# which begin 24 nm past the pin edge; the router, left alone, finds no clean
# way in and leaves shorts. The stub is the macro's intended M4 access turned
# with it. The M4 rules mark it as a wrong-way shape, so it is drawn as fixed
# wire, which the router works around and does not try to mend. Nets that
# already carry wire keep it; a net that an ECO took apart gets its stubs back.
proc add_pin_stubs {} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set stub_via [[ord::get_db_tech] findVia VIA45]
    set stub_length 48

    # Gather the pins of each net
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set box [$iterm getBBox]
            dict lappend pins [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # Draw the stubs of each net without wire
    set stubs 0
    set kept 0
    dict for {name places} $pins {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            incr kept [llength $places]
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach place $places {
            lassign $place x y
            $encoder newPath $m4 FIXED
            $encoder addPoint $x $y
            $encoder addPoint $x [expr {$y - $stub_length}]
            $encoder addTechVia $stub_via
            incr stubs
        }
        $encoder end
    }
    puts "route: $stubs row-buffer pins reached by new stubs, $kept on nets that keep their wire"
}
