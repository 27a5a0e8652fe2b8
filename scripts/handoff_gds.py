#!/usr/bin/env python3
import sys

import klayout.db as kdb

path, top_name, width_um, height_um = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = kdb.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"readback gds FAIL: KLayout cannot read {path}: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"readback gds FAIL: top cells {tops}, expected {top_name} alone")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
layers = [info for info in layout.layer_infos()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print(f"readback gds {path.split('/')[-1]}: top cell {top.name}, bounding box "
      f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}) um, "
      f"{len(layers)} layers, {layout.cells()} cells, database unit {layout.dbu} um")
if empty:
    print(f"readback gds not read: {len(empty)} cells hold no shapes ({', '.join(empty[:4])}), "
          "because the kit has no layout for them")
inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width_um + 0.001 and box.top <= height_um + 0.001
if not inside:
    print(f"readback gds FAIL: the layout reaches beyond the die of {width_um} by {height_um} um")
    sys.exit(1)
