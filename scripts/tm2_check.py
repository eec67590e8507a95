#!/usr/bin/env python3
"""TopMetal2 outside the SRAM macros, and the wide-line spacing rule where there is any."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the macros")
parser.add_argument("--layer", default="134/0")
parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, in um")
parser.add_argument("--space", type=float, default=5.0, help="least space beside such a line, in um")
parser.add_argument("--run", type=float, default=50.0, help="over this parallel run, in um")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    print(f"FAIL TopMetal2: {args.gds} is missing")
    sys.exit(1)

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL TopMetal2: {args.gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu

macro_cells = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, args.macros)}
if not macro_cells:
    print(f"FAIL TopMetal2: no macro cell matching {args.macros} in {args.gds}")
    sys.exit(1)
macro_instances = sum(1 for instance in top.each_inst() if instance.cell_index in macro_cells)

number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    print(f"note: {args.gds} has no layer {args.layer}")
    print(f"PASS TopMetal2: no shape in {top.name} ({macro_instances} macro instances)")
    sys.exit(0)

# Shapes of the block itself, with the macros' subtrees left out
outside = db.RecursiveShapeIterator(layout, top, layer)
outside.unselect_cells(args.macros)
block_metal = db.Region(outside)
all_metal = db.Region(top.begin_shapes_rec(layer))
print(f"{top.name}: {all_metal.count()} {args.layer} shapes, {block_metal.count()} outside {macro_instances} macro "
      f"instances")
if block_metal.is_empty():
    print(f"PASS TopMetal2: no shape outside the macros in {top.name}")
    sys.exit(0)

# Lines wider than the limit that run side by side with any other line over the given length
print(f"note: {block_metal.count()} TopMetal2 shapes outside the macros, measuring the wide-line spacing")
merged = all_metal.merged()
half = int(round(args.width / 2 / dbu)) + 1
wide = merged.sized(-half).sized(half) & merged
pairs = merged.space_check(int(round(args.space / dbu)), False, db.Metrics.Projection, None,
                           int(round(args.run / dbu)) + 1, None)
violations = []
for pair in pairs.each():
    edges = db.Edges([pair.first, pair.second])
    if not edges.interacting(wide).is_empty() and not edges.interacting(block_metal).is_empty():
        violations.append(pair)
for pair in violations[:20]:
    box = pair.bbox()
    print(f"space {pair.distance() * dbu:.3f} um over {max(pair.first.length(), pair.second.length()) * dbu:.1f} um "
          f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if violations:
    print(f"FAIL TopMetal2: {len(violations)} places where a line over {args.width:g} um wide runs beside another "
          f"for over {args.run:g} um closer than {args.space:g} um")
    sys.exit(1)
print(f"PASS TopMetal2: {block_metal.count()} shapes outside the macros, no wide line closer than {args.space:g} um "
      f"over {args.run:g} um")
