include = ["signoff/abacus_lbm.limits.toml", "signoff/abacus_lbm_power.toml"]
design = "design.json"

[files]
synth = "build/abacus_lbm/1_synth.v"
def = "build/abacus_lbm/6_final.def"
gds = "build/abacus_lbm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abacus_lbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abacus_lbm_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "collide_tile"
lef = "build/collide_tile/abstract/collide_tile.lef"
gds = "build/collide_tile/6_final.gds"
lib = { slow = "build/collide_tile/abstract/collide_tile_ss.lib", typical = "build/collide_tile/abstract/collide_tile_tt.lib", fast = "build/collide_tile/abstract/collide_tile_ff.lib" }
