"""Layouts that the frozen-layer check must refuse or accept."""
import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed GDS with the cell layouts merged")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same layout")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
parser.add_argument("--out", required=True, help="folder for the layouts")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
with open(arguments.tech) as stream:
    layer_map = {name: (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", stream.read())}

# one minimum-width wire of 0.5 um at the middle of the top cell
for metal in ("M1", "M2"):
    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    center = top.bbox().center()
    width = round(0.018 / layout.dbu)
    length = round(0.5 / layout.dbu)
    index = layout.layer(*layer_map[metal])
    top.shapes(index).insert(db.Box(center.x, center.y, center.x + width, center.y + length))
    layout.write(os.path.join(arguments.out, f"{metal.lower()}_added.gds"))
    print(f"{metal} rectangle {width} x {length} at {center.x} {center.y} in {arguments.top}")

# the cells take their LEF views, as a stream that never merged the kit's GDS
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lefs]
options.lefdef_config.macro_layout_files = []
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(arguments.def_file, options)
layout.write(os.path.join(arguments.out, "unmerged.gds"))
print(f"{arguments.def_file} streamed with LEF views of {len(list(layout.top_cell().each_child_cell()))} cells")
