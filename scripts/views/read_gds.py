# Read-back of the GDS: one top cell of the die's size
import sys

import pya


def fail(message):
    print(f"GDS READ-BACK FAIL: {message}")
    sys.exit(1)


for name in ("gds", "top", "side"):
    if name not in globals():
        fail("run with -rd gds=<file> -rd top=<cell> -rd side=<um>")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")

# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
print(f"Top cells: {' '.join(tops)}")
print(f"Cells: {layout.cells()}, layers: {layout.layers()}, database unit: {layout.dbu} um")
if tops != [top]:
    fail(f"the top cell must be {top} alone")

cell = layout.cell(top)
box = cell.dbbox()
print(f"Bounding box: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
die = pya.DBox(0, 0, float(side), float(side))
if max(abs(box.left - die.left), abs(box.bottom - die.bottom), abs(box.right - die.right),
       abs(box.top - die.top)) > layout.dbu / 2:
    fail(f"the bounding box is not the {float(side):.1f} um die")

# Instances in the top cell, by cell, for the record
children = {}
for instance in cell.each_inst():
    name = instance.cell.name
    children[name] = children.get(name, 0) + instance.cell_inst.size()
largest = sorted(children.items(), key=lambda item: -item[1])[:5]
print(f"Instances in {top}: {sum(children.values())} of {len(children)} cells, most: "
      + ", ".join(f"{name} {count}" for name, count in largest))
print("GDS READ-BACK PASS")
