# Map of the die and its SRAMs from the routed DEF, with markers drawn large enough to show at die scale: each gcell
# that global routing left over its adjusted capacity (a congestion report), or each point of a list of x y in um
# (the spare groups, from scripts/spare_cells.py)

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

# SRAMs, from their masters' sizes
sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_1024x64_c2_bm_bist": (784.48, 336.46),
         "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
    w, h = sizes[master]
    top.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + int(w * units), int(y) + int(h * units)))

# Markers, 4 gcells wide
markers = [((float(bx0) + float(bx1)) / 2, (float(by0) + float(by1)) / 2)
           for bx0, by0, bx1, by1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                                                 open(report).read())]
if report.endswith(".txt"):
    markers = [tuple(float(value) for value in line.split()[:2]) for line in open(report) if line.strip()]
half = 14.4
for cx, cy in markers:
    top.shapes(marker_layer).insert(db.Box(int((cx - half) * units), int((cy - half) * units),
                                           int((cx + half) * units), int((cy + half) * units)))
count = len(markers)

# Drawn through a GDS in the picture's folder, which the viewer loads with one layer entry a layer
gds = picture + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
colours = {1: 0x000000, 2: 0x8080c0, 3: 0xe00000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    view.set_layer_properties(layer, properties)
    layer.next()
die = db.DBox(x0 / units, y0 / units, x1 / units, y1 / units)
height = int(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, die, False)
os.remove(gds)
print(f"{count} markers drawn into {picture}")
