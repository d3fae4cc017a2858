import sys

import pya

# KLayout's -rd options give technology, lefs, gds, def_file, top_cell and output. The cells
# come from the kit's GDS and the wiring from the DEF. The LEF paths are given in full, because
# the technology file counts its own from the DEF's folder and a stream from elsewhere would
# then lose its vias with only a warning.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

cells = []
for name in gds.split():
    library = pya.Layout()
    library.read(name)
    cells.append(library)
options.lefdef_config.macro_layouts = cells
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"no cell {top_cell} in {def_file}")

# Every placed master must have found its layout in the kit.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
top.write(output, writer)
print(f"wrote {output}: {sum(1 for _ in top.each_child_cell())} masters, {top.child_instances()} instances")
