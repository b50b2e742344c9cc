import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# the technology's own LEF paths count from the DEF's folder, so they are
# replaced by the kit's, given as absolute paths for the same reason, and
# every cell takes its layout from the kit's GDS or the block's, never from
# its LEF
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the kit's memories come as abstracts only
abstract = set(globals().get("abstract_cells", "").split())
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()} - abstract)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print("gds: %s, %d cells below %s" % (gds_file, len(list(top.each_child_cell())), top.name))
