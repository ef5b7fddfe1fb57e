include = "signoff/collide_tile.limits.toml"
design = "designs/collide_tile.json"

[files]
synth = "build/collide_tile/1_synth.v"
def = "build/collide_tile/6_final.def"
gds = "build/collide_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/collide_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collide_tile_shift.sdc"]
