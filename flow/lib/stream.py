import sys

import pya

# KLayout's -rd options give technology, lefs, gds, def_file, top_cell and output, and for a
# level with macros blocks and empty_cells. The cells come from the kit's GDS and the wiring
# from the DEF. The LEF paths are given in full, because the
# technology file counts its own from the DEF's folder and a stream from elsewhere would then
# lose its vias with only a warning.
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

# A hardened block's GDS holds the kit's cells too. Its top cell fills the block's empty cell,
# and the cells below it join the kit's cells of the same name, so that none is read twice.
def merge_block(path):
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path} has a database unit of {block.dbu}, the top {layout.dbu}")
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or not target.is_empty():
        sys.exit(f"no empty cell {block_top.name} for {path}")
    cells = {block_top.cell_index(): target}
    fill = [block_top.cell_index()]
    for index in block_top.called_cells():
        name = block.cell(index).name
        known = layout.cell(name)
        if known is None:
            known = layout.create_cell(name)
            fill.append(index)
        cells[index] = known
    for index in fill:
        source = block.cell(index)
        for layer in block.layer_indexes():
            cells[index].shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[array.cell_index].cell_index()
            cells[index].insert(array)


for name in globals().get("blocks", "").split():
    merge_block(name)

# Every placed master must have found its layout, but for the macros named as having none.
allowed = set(globals().get("empty_cells", "").split())
empty = []
kept_empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        (kept_empty if cell.name in allowed else empty).append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
if kept_empty:
    print(f"macros left without layout: {' '.join(sorted(kept_empty))}")
copies = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if copies:
    sys.exit(f"cells read twice under new names: {' '.join(sorted(copies)[:5])}")

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
top.write(output, writer)
print(f"wrote {output}: {sum(1 for _ in top.each_child_cell())} masters, {top.child_instances()} instances")
