# Picture of the clk tree's slew at the slow corner over the die: each pin of the tree (buffers, gates, clock pins of
# flops and SRAMs) as a dot coloured by its worst slew on the sign-off extraction, from the dump of
# scripts/clock_tree.tcl (TREE_DUMP), with the die and its SRAMs from the routed DEF.
#
# usage: clock_slew_picture.py DEF DUMP PICTURE [WIDTH]

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, dump, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("clock_slew")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_1024x64_c2_bm_bist": (784.48, 336.46),
         "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
    w, h = sizes[master]
    top.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + int(w * units), int(y) + int(h * units)))

# Slew bands in ns, each a layer of its own colour: under 80 ps, 80 to 110, 110 to 130, over the bar of 130
bands = [(0.080, 10, 0x2080ff), (0.110, 11, 0x20b020), (0.130, 12, 0xf0a000), (1e9, 13, 0xe00000)]
counts = {band: 0 for _, band, _ in bands}
half = 3.0
rows = [line.split() for line in open(dump) if line.strip()]
if not rows:
    sys.exit(f"no pins read from {dump}")
for x, y, slew, _name in rows:
    for limit, band, _colour in bands:
        if float(slew) <= limit:
            break
    counts[band] += 1
    cx, cy = float(x), float(y)
    top.shapes(layout.layer(band, 0)).insert(db.Box(int((cx - half) * units), int((cy - half) * units),
                                                    int((cx + half) * units), int((cy + half) * units)))

gds = picture + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
colours = {1: 0x000000, 2: 0xc0c0e0}
colours.update({band: colour for _, band, colour in bands})
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if properties.source_layer != 1 else 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, width, int(width * (y1 - y0) / (x1 - x0)))
import os
os.remove(gds)
print(f"{len(rows)} pins drawn: {counts[10]} under 80 ps, {counts[11]} to 110 ps, {counts[12]} to 130 ps, "
      f"{counts[13]} over 130 ps")
