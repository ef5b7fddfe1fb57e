# Scan flop swap

# Replace each flop by its scan twin under the same name, on the same nets and in
# the same placement group. Scan enable and scan input stay open until the chains
# are stitched after the first global placement, so that the enable's thousands of
# pins don't pull the flops together.
set db_block [ord::get_db_block]
set swapped 0
set others 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
        if {[$master isSequential]} {
            incr others
            puts "scan swap: [$inst getName] ([$master getName]) stays"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $db_block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $others other sequential cells"
