include = ["signoff/pdr_top_1200.limits.toml", "signoff/pdr_top.power.toml", "signoff/pdr_top.shared.toml"]
# the design file is the 1.067 GHz one with the grade's clock, which the sign-off
# passes to every run of the bench, the power workload included
design = "designs/pdr_top_1200.json"
patience = 4

[files]
synth = "build/grade_1200/pdr_top/synth/pdr_top.v"
def = "build/grade_1200/pdr_top/final/pdr_top.def"
gds = "build/grade_1200/pdr_top/final/pdr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdr_top_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdr_top_shift.sdc"]

[[macro]]
name = "pdr_tile"
lef = "build/grade_1200/pdr_tile/views/pdr_tile.lef"
gds = "build/grade_1200/pdr_tile/final/pdr_tile.gds"
lib = { slow = "build/grade_1200/pdr_tile/views/pdr_tile_slow.lib", fast = "build/grade_1200/pdr_tile/views/pdr_tile_fast.lib", typical = "build/grade_1200/pdr_tile/views/pdr_tile_typical.lib" }
report = "build/signoff/pdr_tile_1200/report.json"
