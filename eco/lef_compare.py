#!/usr/bin/env python3
"""Compares a layout's abstract with an earlier release's, for a drop-in replacement in the chip.

Every signal pin's shapes and the supply pins (VDD, VSS) with their straps must be equal shape for shape. The
obstructions are compared and, with --record-obstructions, only recorded: a new layout under the same pins (an
all-layer re-spin) has obstructions of its own, while a metal-only change must keep them. Antenna figures of the
pins may differ, since routes behind the pins change; they are counted, not compared.

The earlier release's abstract may be given whole, or as the extract that --extract writes (its pins, and a
summary of its obstructions), so that a checkout compares without the earlier release's build.

usage: lef_compare.py [--record-obstructions] RELEASE_LEF_OR_EXTRACT LAYOUT_LEF
       lef_compare.py --extract RELEASE_LEF OUT "WHAT IT IS"
"""

import re
import sys


def sections(path):
    """Pin and obstruction bodies of a LEF macro, the count of antenna lines, and an extract's obstruction summary."""
    found = {}
    name = None
    body = []
    antenna = 0
    summary = None
    for line in open(path):
        if line.startswith("# obstructions:"):
            summary = line[len("# obstructions:"):].strip()
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, body = f"pin {words[1]}", []
            continue
        if words[0] == "OBS":
            name, body = "obstructions", []
            continue
        if words[0] == "END" and name and (len(words) == 1 and name == "obstructions"
                                           or len(words) == 2 and name == f"pin {words[1]}"):
            found[name] = body
            name = None
            continue
        if name is None:
            continue
        if re.match(r"ANTENNA", words[0]):
            antenna += 1
            continue
        body.append(" ".join(words))
    return found, antenna, summary


def obstruction_summary(body):
    """Rectangles and their area on each layer of an obstruction body."""
    layers = {}
    layer = None
    for line in body:
        words = line.rstrip(" ;").split()
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [0, 0.0])
        elif words[0] == "RECT" and layer is not None:
            x0, y0, x1, y1 = (float(w) for w in words[-4:])
            layers[layer][0] += 1
            layers[layer][1] += abs(x1 - x0) * abs(y1 - y0)
    if not layers:
        return "none"
    return ", ".join(f"{name} {count} rectangles {area:.1f} um2" for name, (count, area) in sorted(layers.items()))


def extract(source, out, what):
    found, _, _ = sections(source)
    if "obstructions" not in found or not any(n.startswith("pin ") for n in found):
        sys.exit(f"FAIL lef extract: {source} has no pins or no obstructions")
    with open(out, "w") as handle:
        handle.write(f"# Pins and supply pins of {what}, extracted by eco/lef_compare.py --extract (generated)\n")
        handle.write(f"# obstructions: {obstruction_summary(found['obstructions'])}\n")
        for name in sorted(n for n in found if n.startswith("pin ")):
            handle.write(f"PIN {name[4:]}\n")
            for line in found[name]:
                handle.write(f"  {line}\n")
            handle.write(f"END {name[4:]}\n")
    print(f"extract: {sum(1 for n in found if n.startswith('pin '))} pins written to {out}")


def compare(release_path, layout_path, record_obstructions):
    release, release_antenna, release_summary = sections(release_path)
    layout, layout_antenna, _ = sections(layout_path)
    if "obstructions" not in layout:
        sys.exit(f"FAIL lef: {layout_path} has no obstructions section")
    failures = []
    pins = sorted(n for n in set(release) | set(layout) if n.startswith("pin "))
    for name in pins:
        if name not in layout:
            failures.append(f"{name} is missing")
        elif name not in release:
            failures.append(f"{name} is new")
        elif release[name] != layout[name]:
            failures.append(f"{name} differs in its shapes")
    if not pins:
        failures.append("no pins compared")
    supply = [n for n in pins if n in ("pin VDD", "pin VSS")]
    if len(supply) != 2:
        failures.append("the supply pins VDD and VSS are not both present")
    shapes = sum(len(release.get(n, [])) for n in pins)
    print(f"{len(pins)} pins ({len(supply)} supply pins with their straps), {shapes} pin lines compared")
    print(f"antenna lines: {release_antenna} in the earlier release, {layout_antenna} in this one (not compared)")
    earlier = obstruction_summary(release["obstructions"]) if "obstructions" in release else release_summary
    print(f"obstructions of the earlier release: {earlier}")
    print(f"obstructions of this layout: {obstruction_summary(layout['obstructions'])}")
    if record_obstructions:
        print("obstructions: recorded, not compared (a layout of its own under the same pins)")
    elif "obstructions" not in release:
        failures.append("the earlier release's obstructions are not in its file, so they cannot be compared")
    elif release["obstructions"] != layout["obstructions"]:
        failures.append("obstructions differ")
    for failure in failures:
        print(f"FAIL lef: {failure}")
    if failures:
        sys.exit(1)
    what = "pins and supply straps" if record_obstructions else "pins, supply straps and obstructions"
    print(f"PASS lef: {what} equal to the earlier release")


if __name__ == "__main__":
    args = sys.argv[1:]
    if args[:1] == ["--extract"] and len(args) == 4:
        extract(args[1], args[2], args[3])
    elif args[:1] == ["--record-obstructions"] and len(args) == 3:
        compare(args[1], args[2], True)
    elif len(args) == 2:
        compare(args[0], args[1], False)
    else:
        sys.exit(__doc__)
