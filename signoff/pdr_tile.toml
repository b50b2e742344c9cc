include = ["signoff/pdr_tile.limits.toml", "signoff/pdr_tile.shared.toml"]
design = "designs/pdr_tile.json"

[files]
synth = "build/pdr_tile/synth/pdr_tile.v"
def = "build/pdr_tile/final/pdr_tile.def"
gds = "build/pdr_tile/final/pdr_tile.gds"

# release 1.4.1 is release 1.4's routed tile with a metal-only change
[frozen]
start = "build/base/build/pdr_tile/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the change reconnects spare cells and routes its own nets on M2 and above; cells, their places and the layers below V1 stay as release 1.4 built them"

[[mode]]
name = "func"
sdc = ["constraints/pdr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdr_tile_shift.sdc"]
