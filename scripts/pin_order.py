#!/usr/bin/env python3
"""Compares the signal pins of a LEF abstract, edge by edge, with a released one: each pin must be on the same edge,
and along each edge the pins must come in the same order. Positions may differ, as on a macro of another outline."""
import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    found = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)(?=\nPIN |\n  PIN |\nEND |\Z)", text, re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if rect:
            found[name] = tuple(float(value) for value in rect.groups())
    return found, (float(size.group(1)), float(size.group(2))) if size else None


def edge(rect, size):
    x0, y0, x1, y1 = rect
    if size is None:
        width, height = max(x1, 1e9), max(y1, 1e9)
    else:
        width, height = size
    if y0 <= 0.01:
        return "south", (x0 + x1) / 2
    if x0 <= 0.01:
        return "west", (y0 + y1) / 2
    if size is not None and x1 >= width - 0.01:
        return "east", (y0 + y1) / 2
    if size is not None and y1 >= height - 0.01:
        return "north", (x0 + x1) / 2
    return "inside", 0.0


def order(found, size, die_width):
    edges = {}
    for name, rect in found.items():
        side, position = edge(rect, size)
        if side == "inside" and size is None and rect[2] >= die_width - 0.01:
            side, position = "east", (rect[1] + rect[3]) / 2
        edges.setdefault(side, []).append((position, name))
    return {side: [name for _, name in sorted(items)] for side, items in edges.items()}


released, released_size = pins(sys.argv[1])
layout, layout_size = pins(sys.argv[2])
if not released or not layout:
    print(f"FAIL pin order: no signal pins read from {sys.argv[1] if not released else sys.argv[2]}")
    sys.exit(1)
released_width = max(rect[2] for rect in released.values())
released_order = order(released, released_size, released_width)
layout_order = order(layout, layout_size, layout_size[0] if layout_size else 0.0)
failures = []
if set(released) != set(layout):
    failures.append(f"pins only in the release: {sorted(set(released) - set(layout))[:5]}, only in the layout: "
                    f"{sorted(set(layout) - set(released))[:5]}")
for side in sorted(set(released_order) | set(layout_order)):
    was, now = released_order.get(side, []), layout_order.get(side, [])
    print(f"{side}: {len(now)} pins, released {len(was)}")
    if was != now:
        first = next((i for i, (a, b) in enumerate(zip(was, now)) if a != b), min(len(was), len(now)))
        failures.append(f"{side} edge: order differs from pin {first} on "
                        f"({was[first] if first < len(was) else '-'} released, {now[first] if first < len(now) else '-'} now)")
for failure in failures:
    print(f"FAIL pin order: {failure}")
if failures:
    sys.exit(1)
print(f"PASS pin order: {len(layout)} signal pins on the released edges in the released order")
