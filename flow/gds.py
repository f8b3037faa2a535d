# DEF to GDS stream-out
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# The DEF reader builds each cell from its LEF, so those cells are cleared and read again from the kit's GDS.
# Via cells are kept.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)
for gds in in_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design_name)
streamed_top.copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1
streamed.write(out_file)
print(f"GDS: {out_file}, {streamed.cells()} cells, {errors} errors")
if errors:
    raise RuntimeError("GDS: cells without layout")
