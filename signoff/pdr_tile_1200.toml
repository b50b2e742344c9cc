include = ["signoff/pdr_tile_1200.limits.toml", "signoff/pdr_tile.shared.toml"]
design = "designs/pdr_tile.json"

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

# the workload runs at the grade's clock, so that its activity is that of 1.2 GHz
[power]
workload = "test=workload +period_ns=0.8333"
