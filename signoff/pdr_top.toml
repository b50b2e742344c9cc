include = "signoff/pdr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pdr_top/synth/pdr_top.v"
def = "build/pdr_top/final/pdr_top.def"
gds = "build/pdr_top/final/pdr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "pdr_tile"
lef = "build/pdr_tile/views/pdr_tile.lef"
gds = "build/pdr_tile/final/pdr_tile.gds"
lib = { slow = "build/pdr_tile/views/pdr_tile_slow.lib", fast = "build/pdr_tile/views/pdr_tile_fast.lib", typical = "build/pdr_tile/views/pdr_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
