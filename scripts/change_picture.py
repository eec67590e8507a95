# Picture of a metal-only change: the die and its SRAMs from the routed DEF, the new wiring of the nets that the
# change routed (listed one a line, first word, in NETS_FILE) in red, and the spare cells that the change takes in
# blue, each marker widened to show at die scale. The taken cells are the spare groups' cells that a spare_cells.py
# run on the same DEF no longer counts as spare (its --taken file).
#
# usage: change_picture.py DEF NETS_FILE TAKEN_FILE PICTURE [WIDTH]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, nets_file, taken_file, picture = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("change")
die_layer, macro_layer, wire_layer, cell_layer = (layout.layer(n, 0) for n in (1, 2, 3, 4))
top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
    w, h = sizes[master]
    top.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + int(w * units), int(y) + int(h * units)))

# Wire segments of the changed nets, drawn 3 um wide
names = {line.split()[0] for line in open(nets_file) if line.strip()}
nets = text[text.index("\nNETS"):text.index("END NETS")]
segments = 0
half = int(1.5 * units)
for block in nets.split(";"):
    match = re.match(r"\s*- (\S+)", block)
    if not match or match.group(1) not in names or "+ ROUTED" not in block:
        continue
    for path in re.split(r"\+ ROUTED|\n\s*NEW", block.split("+ ROUTED", 1)[1]):
        points = re.findall(r"\( (\d+|\*) (\d+|\*)(?: \d+)? \)", path)
        last = None
        for px, py in points:
            x = int(px) if px != "*" else last[0]
            y = int(py) if py != "*" else last[1]
            if last is not None:
                top.shapes(wire_layer).insert(db.Box(min(last[0], x) - half, min(last[1], y) - half,
                                                     max(last[0], x) + half, max(last[1], y) + half))
                segments += 1
            last = (x, y)

# Taken spare cells, 12 um markers
cells = 0
marker = int(6 * units)
for line in open(taken_file):
    if line.strip():
        cx, cy = (float(value) for value in line.split()[:2])
        top.shapes(cell_layer).insert(db.Box(int(cx * units) - marker, int(cy * units) - marker,
                                             int(cx * units) + marker, int(cy * units) + marker))
        cells += 1

gds = picture + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
colours = {1: 0x000000, 2: 0x8080c0, 3: 0xe00000, 4: 0x0040ff}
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
print(f"{segments} wire segments of {len(names)} nets and {cells} taken spare cells drawn into {picture}")
