# Final database, DEF and netlist of the changed top

# The routed DEF is read into a new database, since a database can't take
# wires from a DEF into nets that it already holds
source flow/common/setup.tcl
read_kit_lefs
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/collide_tile.lef
read_def $build/6_2_route.def

write_def $build/6_final.def
write_verilog $build/6_final.v
write_db $build/6_final.odb
puts "stage 6_final saved"
