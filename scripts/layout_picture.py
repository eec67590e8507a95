# Picture of the routed layout, drawn from the GDS with the platform's layer colours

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

die = view.cellview(0).cell.dbbox()
height = int(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, die, False)
