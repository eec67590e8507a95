#!/usr/bin/env python3
"""Spare cells on the final layout, found by connectivity: cells whose outputs drive nothing, flops behind a clock
gate whose enables come from tie cells, diodes on no net, and the tie cells that serve only these. Reports them by
kind and group by group (the cells of each g_spare[N] group still spare, and those a change has taken), and the
largest distance from a control-logic cell to the nearest spare flop. On a base layout it fails where that distance
exceeds the planned one; on a changed layout (--changed) the distance is recorded only, since the plan holds for a
base.

Each group's spare clock gate must hang on an ungated leaf of clk that clocks flops: the net at its CLK pin drives
at least one flop's clock pin, and the way up from it to the clk port passes buffers alone. A flop that a later
change takes then sits among the flops' arrivals, not a tree level early.

usage: spare_cells.py DEF --lef LEF [--lef LEF ...] --max-distance UM [--changed]
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

CONTROL_UNITS = ("u_regs", "u_sequencer", "u_input", "u_peak", "u_output", "u_line_stats")
# Instances are named within charlock_cpe's body, whatever macro holds it
PREFIX = os.environ.get("DESIGN_PREFIX", "")


def body(name):
    return name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--max-distance", type=float, required=True)
parser.add_argument("--points", help="writes the spare flops' places, x y in um, for a picture")
parser.add_argument("--changed", action="store_true", help="a layout after a metal-only change: no distance bar")
parser.add_argument("--taken", help="writes the places of the spare groups' cells that are no longer spare, x y in um")
args = parser.parse_args()

# Pin directions and cell sizes from the LEFs
directions = {}
sizes = {}
for path in args.lef:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            directions[(macro, pin)] = words[1]
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# Components and nets of the layout
units = 1000.0
cells = {}
nets = defaultdict(list)
section = None
net_name = None
text = open(args.def_file).read()
for statement in text.split(";"):
    words = statement.split()
    if not words:
        continue
    if words[0] == "END":
        section = None
        words = words[2:]
        if not words:
            continue
    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        units = float(words[3])
    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        section = words[0]
        continue
    if section == "COMPONENTS" and words[0] == "-":
        name, master = body(words[1]), words[2]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            cells[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units)
    elif section == "NETS" and words[0] == "-":
        net_name = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("\n+")[0].split(" + ")[0]):
            nets[net_name].append((body(inst), pin))

if not cells or not nets:
    print("FAIL spare cells: no components or nets read from the layout")
    sys.exit(1)

# Pins of each cell, and whether a net is loaded
pins_of = defaultdict(dict)
for net, connections in nets.items():
    for inst, pin in connections:
        pins_of[inst][pin] = net
unknown = set()


def direction(inst, pin):
    master = cells[inst][0] if inst in cells else None
    found = directions.get((master, pin))
    if found is None:
        unknown.add(f"{master}/{pin}")
    return found


def loads(net):
    return [(inst, pin) for inst, pin in nets[net] if inst == "PIN" or direction(inst, pin) == "INPUT"]


def driver_master(net):
    for inst, pin in nets.get(net, []):
        if inst != "PIN" and direction(inst, pin) == "OUTPUT":
            return cells[inst][0]
    return None


def tied(inst, pin):
    net = pins_of[inst].get(pin)
    return net is not None and (driver_master(net) or "").startswith("sg13g2_tie")


def unloaded_outputs(inst):
    master = cells[inst][0]
    outputs = [pin for (cell, pin), way in directions.items() if cell == master and way == "OUTPUT"]
    return outputs and all(pins_of[inst].get(pin) is None or not loads(pins_of[inst][pin]) for pin in outputs)


# Spare gates: clock gates with both enables tied; spare flops: behind one, driving nothing
spare = {}
for inst, (master, x, y) in cells.items():
    if master == "sg13g2_slgcp_1" and tied(inst, "GATE") and tied(inst, "SCE"):
        spare[inst] = "clock gate"


def spare_gates_behind(net):
    # The spare gate that clocks a net, straight or through tree buffers that the clock tree put under it
    for _ in range(4):
        gates = [cell for cell, pin in nets[net] if cell in spare and pin == "GCLK"]
        if gates:
            return gates
        drivers = [cell for cell, pin in nets[net] if cell != "PIN" and direction(cell, pin) == "OUTPUT"]
        if len(drivers) != 1 or not cells[drivers[0]][0].startswith("sg13g2_buf_") or "A" not in pins_of[drivers[0]]:
            return []
        net = pins_of[drivers[0]]["A"]
    return []


for inst, (master, x, y) in cells.items():
    if inst in spare or "CLK" not in pins_of[inst] or master == "sg13g2_slgcp_1":
        continue
    if spare_gates_behind(pins_of[inst]["CLK"]) and unloaded_outputs(inst):
        spare[inst] = "flop"
for inst, (master, x, y) in cells.items():
    if inst in spare or master.startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")) or "CLK" in pins_of[inst]:
        continue
    if master == "sg13g2_antennanp":
        if not pins_of[inst]:
            spare[inst] = "diode"
    elif sizes.get(master) and unloaded_outputs(inst):
        spare[inst] = "gate"
for inst, (master, x, y) in cells.items():
    if not master.startswith("sg13g2_tie"):
        continue
    out = next(iter(pins_of[inst].values()), None)
    if out and loads(out) and all(cell in spare for cell, pin in loads(out)):
        spare[inst] = "tie"

if unknown:
    print(f"FAIL spare cells: pins without a direction in the LEFs: {', '.join(sorted(unknown)[:5])}")
    sys.exit(1)

# By kind
kinds = Counter()
area = 0.0
for inst, kind in spare.items():
    master = cells[inst][0]
    kinds[(kind, master)] += 1
    width, height = sizes[master]
    area += width * height
for (kind, master), count in sorted(kinds.items()):
    print(f"{kind:10s} {master:22s} {count:4d}")
print(f"spares: {len(spare)} cells, {area:.1f} um2")

# Group by group: the cells of each spare group, those still spare and those taken
groups = defaultdict(list)
for inst in cells:
    match = re.match(r"g_spare\\?\[(\d+)\\?\]\.u_group\.(\S+)", inst)
    if match:
        groups[int(match.group(1))].append((match.group(2), inst))


def driver(net):
    for inst, pin in nets.get(net, []):
        if inst != "PIN" and direction(inst, pin) == "OUTPUT":
            return inst
    return None


def leaf_of_gate(gate):
    """The clock net at a spare gate, whether it clocks flops, and the cells on the way up to the clk port."""
    net = pins_of[gate].get("CLK")
    if net is None:
        return None, 0, ["no net at CLK"]
    flops = sum(1 for inst, pin in nets[net] if pin == "CLK" and inst in cells and "df" in cells[inst][0]
                and inst not in spare)
    way = []
    current = net
    for _ in range(64):
        if any(inst == "PIN" and pin == "clk" for inst, pin in nets[current]):
            return net, flops, way
        cell = driver(current)
        if cell is None:
            return net, flops, way + ["no driver"]
        master = cells[cell][0]
        if not master.startswith("sg13g2_buf_"):
            return net, flops, way + [f"{cell} ({master})"]
        way.append(cell)
        current = pins_of[cell].get("A")
        if current is None:
            return net, flops, way + ["no net at A"]
    return net, flops, way + ["no end"]


leaf_failures = []
taken_places = []
for group in sorted(groups):
    members = sorted(groups[group])
    taken = [name for name, inst in members if inst not in spare]
    taken_places += [cells[inst][1:] for name, inst in members if inst not in spare]
    gates = [inst for name, inst in members if name == "u_gate"]
    leaf_text = ""
    for gate in gates:
        net, flop_count, way = leaf_of_gate(gate)
        blocked = [step for step in way if "(" in step or step.startswith("no ")]
        leaf_text = f"; gate on {net}, {flop_count} flops, {len(way)} buffers up to clk"
        if blocked:
            leaf_failures.append(f"group {group}'s gate hangs behind {blocked[0]}, not on an ungated leaf")
            leaf_text += f", behind {blocked[0]}"
        elif flop_count == 0:
            leaf_failures.append(f"group {group}'s gate hangs on {net}, which clocks no flop")
    if not gates:
        leaf_failures.append(f"group {group} has no spare clock gate")
    print(f"group {group}: {len(members) - len(taken)} of {len(members)} cells spare"
          f"{'; taken: ' + ', '.join(taken) if taken else ''}{leaf_text}")

if args.taken:
    with open(args.taken, "w") as channel:
        for x, y in taken_places:
            channel.write(f"{x:.2f} {y:.2f}\n")

# Distance from each control-logic cell to the nearest spare flop
flops = [(cells[inst][1], cells[inst][2]) for inst, kind in spare.items() if kind == "flop"]
control = [(name, x, y) for name, (master, x, y) in cells.items()
           if name.replace("\\", "").split(".")[0] in CONTROL_UNITS and name not in spare]
if args.points:
    with open(args.points, "w") as channel:
        for x, y in flops:
            channel.write(f"{x:.2f} {y:.2f}\n")
if not flops or not control:
    print(f"FAIL spare cells: {len(flops)} spare flops and {len(control)} control-logic cells found")
    sys.exit(1)
farthest = max(((min(math.hypot(x - fx, y - fy) for fx, fy in flops), name) for name, x, y in control))
within = sum(1 for name, x, y in control if min(math.hypot(x - fx, y - fy) for fx, fy in flops) <= 200.0)
print(f"control-logic cells: {len(control)}, {within} within 200 um of a spare flop")
print(f"farthest: {farthest[0]:.1f} um from {farthest[1]} to the nearest spare flop")
for failure in leaf_failures:
    print(f"FAIL spare cells: {failure}")
if leaf_failures:
    sys.exit(1)
print(f"spare gates: each of the {len(groups)} groups' gates on an ungated leaf of clk that clocks flops")
if args.changed:
    print(f"PASS spare cells: recorded on a changed layout, {len(flops)} spare flops left, the farthest control-logic "
          f"cell {farthest[0]:.1f} um from one; the planned {args.max_distance:.0f} um holds for a base layout and is not "
          f"applied here")
    sys.exit(0)
if farthest[0] > args.max_distance:
    print(f"FAIL spare cells: a control-logic cell lies {farthest[0]:.1f} um from the nearest spare flop, "
          f"planned at most {args.max_distance:.0f} um")
    sys.exit(1)
print(f"PASS spare cells: {len(flops)} spare flops, every control-logic cell within {args.max_distance:.0f} um of one")
