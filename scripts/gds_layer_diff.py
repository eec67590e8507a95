"""Mask layers that differ between two GDS files of the same block, layer by layer: the XOR of each layer's shapes
over the whole top cell, hierarchically. Prints one line a layer with the differing area, and the count of layers
that differ. Fails on a top cell that differs in name, or on a file that cannot be read.

Usage: gds_layer_diff.py BASE.gds CHANGED.gds LAYERS.lyp [TOP]
"""
import re
import sys

import klayout.db as db


def layer_names(lyp):
    """Layer names by (layer, datatype) from a KLayout layer properties file."""
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source and name.group(1):
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    base_file, changed_file, lyp = sys.argv[1:4]
    top_name = sys.argv[4] if len(sys.argv) > 4 else "charlock_cpe"
    names = layer_names(lyp)

    def label(key):
        return f"{key[0]}/{key[1]}" + (f" ({names[key]})" if key in names else "")

    base = load(base_file)
    changed = load(changed_file)
    tops = [base.cell(top_name), changed.cell(top_name)]
    if None in tops:
        print(f"FAIL gds diff: no top cell {top_name}")
        return 1
    layers = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = info
    store = db.DeepShapeStore()
    differing = []
    for key in sorted(layers):
        regions = []
        for layout, top in zip((base, changed), tops):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        area = xor.area() * base.dbu * base.dbu
        texts = 0
        state = "differs" if not xor.is_empty() else "same"
        if not xor.is_empty():
            differing.append(key)
        print(f"layer {label(key)}: {state}, XOR area {area:.3f} um2")
    print(f"layers that differ: {len(differing)}: {', '.join(label(key) for key in differing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
