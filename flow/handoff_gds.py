#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : read-back of the hand-off GDS in KLayout
# ============================================================================
import sys

import klayout.db as kdb

views, design = sys.argv[1], sys.argv[2]
part = f"{views}/work/readback_gds.txt"


def fail(text):
    print(f"handoff_gds: {text}")
    print("HANDOFF READBACK FAIL")
    sys.exit(1)


layout = kdb.Layout()
try:
    layout.read(f"{views}/{design}.gds")
except RuntimeError as error:
    fail(f"{design}.gds does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not {design} alone")

top = layout.cell(design)
box = top.bbox()
width = box.width() * layout.dbu
height = box.height() * layout.dbu

with open(f"{views}/work/lef_size.txt") as file:
    lef_width, lef_height = (float(value) for value in file.read().split())

# The die edge is the outline of the abstract, and no drawn shape may lie
# outside it.
if width > lef_width + 0.001 or height > lef_height + 0.001:
    fail(f"drawn extent {width:.3f} by {height:.3f} um exceeds the LEF size "
         f"{lef_width:.3f} by {lef_height:.3f} um")
if box.left < 0 or box.bottom < 0:
    fail(f"shapes below the origin at {box.left * layout.dbu}, {box.bottom * layout.dbu} um")

instances = sum(1 for _ in top.each_inst())
layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())

lines = [
    f"{'GDS':<10} KLayout read: top cell {design} alone, {layout.cells()} cells, "
    f"{instances} instances, {layers} layers",
    f"{'':<10} drawn extent {width:.3f} um by {height:.3f} um inside the LEF size "
    f"{lef_width:.3f} by {lef_height:.3f} um",
]
for line in lines:
    print(f"handoff_gds: {line}")
with open(part, "w") as file:
    file.write("\n".join(lines) + "\n")
