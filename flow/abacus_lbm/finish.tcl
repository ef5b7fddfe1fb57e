# Abacus-LBM top final database and netlist

source flow/common/setup.tcl
read_level_liberty $corner
load_stage

# Rename nets that share a name with an instance, such as those of the scan
# enable tree and of the repairs; Verilog readers refuse the netlist otherwise
set db_block [ord::get_db_block]
set renamed 0
foreach net [$db_block getNets] {
    if {[$db_block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# Write the layout before extraction, which drops the router's patches
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final
