# Flops at the ports

# Registers that capture from, or launch to, the named ports, looking through one
# buffer or inverter on the way
proc port_flops {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$term getName]]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$term getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_flop $inst]} {
                    dict set found [$inst getName] $inst
                } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
                    foreach next [[[$inst getFirstOutput] getNet] getITerms] {
                        if {[$next isInputSignal] && [is_flop [$next getInst]]} {
                            dict set found [[$next getInst] getName] [$next getInst]
                        }
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[is_repeater $inst]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set source [[$iterm getNet] getFirstOutput]
                        if {$source ne "NULL"} {
                            set inst [$source getInst]
                        }
                    }
                }
            }
            if {[is_flop $inst]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

proc is_flop {inst} {
    regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Cell area of instances, in um2, as scan flops where they will become them
proc cell_area {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[info commands scan_twin] ne "" && [scan_twin $master] ne ""} {
            set master [scan_twin $master]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Confine instances to a box (um) that other cells may share
proc place_in_band {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "%s: %d cells in %.2f to %.2f um by %.2f to %.2f um" $name [llength $insts] $x0 $x1 $y0 $y1]
}
