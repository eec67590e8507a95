# Picture of the routed layout, drawn from the GDS with the platform's layer colours

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# The cells' own layers only clutter a picture of the whole die, so we show the routing layers, the supply straps
# and the outlines of the cells and macros (prBoundary).
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

# The memory self-test's collars, each outlined in red around its cells, and the observe points at the SRAMs' inputs,
# each tree outlined in blue, where a DEF is given
if len(sys.argv) > 5:
    import re
    from collections import defaultdict
    boxes = {"collar": defaultdict(list), "observe": defaultdict(list)}
    text = open(sys.argv[5]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    prefix = os.environ.get("DESIGN_PREFIX", "")
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if prefix and name.startswith(prefix):
            name = name[len(prefix):]
        found = re.match(r"(u_template_store\.g_collar\\?\[\d\\?\]|g_spectrum_collar\\?\[\d\\?\])\.u_collar\.", name)
        if found:
            boxes["collar"][found.group(1)].append((int(x) / units, int(y) / units))
        found = re.match(r"(.*\.u_sram\d|u_spectrum_\d)\.observe_(?:xor_\d+|q|east_q)$", name.replace("\\", ""))
        if found:
            boxes["observe"][found.group(1)].append((int(x) / units, int(y) / units))
    layout = view.cellview(0).layout()
    cell = view.cellview(0).cell
    for kind, layer_number, colour, margin in (("collar", 255, 0xff0000, 4), ("observe", 254, 0x0000ff, 2)):
        marks = layout.layer(layer_number, 0)
        for points in boxes[kind].values():
            xs = sorted(x for x, _ in points)
            ys = sorted(y for _, y in points)
            box = db.DBox(xs[0] - margin, ys[0] - margin, xs[-1] + 2 * margin, ys[-1] + 2 * margin)
            cell.shapes(marks).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                db.DPoint(box.left, box.top), box.p1], 6))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_number}/0"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

die = view.cellview(0).cell.dbbox()
height = int(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, die, False)
