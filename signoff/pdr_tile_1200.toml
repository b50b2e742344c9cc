include = ["signoff/pdr_tile_1200.limits.toml", "signoff/pdr_tile.shared.toml"]
# the design file is the 1.067 GHz one with the grade's clock, which the sign-off
# passes to every run of the bench, the power workload included
design = "designs/pdr_tile_1200.json"

[files]
synth = "build/grade_1200/pdr_tile/synth/pdr_tile.v"
def = "build/grade_1200/pdr_tile/final/pdr_tile.def"
gds = "build/grade_1200/pdr_tile/final/pdr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdr_tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdr_tile_shift.sdc"]
