import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# the technology's own LEF paths count from the DEF's folder, so they are
# replaced by the kit's, and every cell takes its layout from the kit's GDS
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = cells.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print("gds: %s, %d cells below %s" % (gds_file, len(list(top.each_child_cell())), top.name))
