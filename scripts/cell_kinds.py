#!/usr/bin/env python3
"""Placed cells of the final layout against the synthesized netlist, by the kind of step that added them, and the
endpoints behind the hold buffers."""
import argparse
import collections
import re
import sys

# Instance name patterns of the layout steps, first match wins
KINDS = [
    ("port buffers", r"^(input|output)\d+$|^(scan_en|test_mode)_port\d*$|_port_restored\d*$"),
    ("scan enable tree", r"^scan_en_tree_\d+_\d+$"),
    ("clock tree", r"^clkbuf_|^clkload|_clock(_\d+)?\d*$|^(clk|pclk)_root\d*$|_sum_delay\d*$|_u_cell_(out|stage|delay|repeat)\d*$|_clock\d*_stage\d*$|^clkbuf_\S*_(stage|repeat)\d*$|_split\d*$"),
    ("setup repair", r"^(rebuffer|split|remap|gate_clone|sizeup)\d+"),
    ("hold buffers", r"^hold\d+"),
    ("slew, capacitance and fanout repair", r"^(fanout|load_slew|max_cap|max_length|wire)\d+"),
    ("antenna diodes", r"^(ANTENNA_|antenna_eco_)"),
    ("functional change", r"^eco\d+_|^change_"),
    ("observe points", r"\.observe(_east)?_(xor_\d+|q|tie)$"),
    ("tie cells", None),
]
FILL = re.compile(r"^sg13g2_(fill|decap)_")

parser = argparse.ArgumentParser()
parser.add_argument("synth")
parser.add_argument("def_file")
parser.add_argument("--also", action="append", default=[],
                    help="the synthesized netlist of the release that a functional change starts from")
args = parser.parse_args()

# Synthesized instances
synth = {}
for path in [args.synth] + args.also:
    for cell, name in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        synth[name.lstrip("\\")] = cell
if not synth:
    print(f"FAIL cell-kinds: no cells read from {args.synth}")
    sys.exit(1)

# Placed instances
placed = {}
in_components = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components and line.lstrip().startswith("- "):
        fields = line.split()
        placed[fields[1].replace("\\", "")] = fields[2]
if not placed:
    print(f"FAIL cell-kinds: no components read from {args.def_file}")
    sys.exit(1)

# Kinds
fill = sum(1 for cell in placed.values() if FILL.match(cell))
kept = sum(1 for name, cell in placed.items() if name in synth)
removed = sum(1 for name in synth if name not in placed)
added = collections.Counter()
unknown = []
for name, cell in placed.items():
    if name in synth or FILL.match(cell):
        continue
    for kind, pattern in KINDS:
        if pattern is None:
            if cell.startswith("sg13g2_tie"):
                break
        elif re.search(pattern, name):
            break
    else:
        unknown.append(f"{name} {cell}")
        continue
    added[kind] += 1

total = len(placed) - fill
print(f"{'synthesized instances, SRAMs included':40s} {len(synth):7d}")
print(f"{'  removed by the layout steps':40s} {-removed:7d}")
print(f"{'  kept (some resized or swapped for scan)':40s} {kept:7d}")
for kind, _ in KINDS:
    print(f"{'added: ' + kind:40s} {added[kind]:7d}")
print(f"{'placed instances, fill excluded':40s} {total:7d}")
print(f"{'fill cells':40s} {fill:7d}")
# Hold buffers by the endpoints that they serve, found by following each one's output through buffers, inverters and
# delay cells to the pins it reaches
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
loads = collections.defaultdict(list)
drives = {}
in_nets = False
statement = []
for line in open(args.def_file):
    if line.startswith("NETS"):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    statement.append(line)
    if ";" not in line:
        continue
    text = re.split(r"\s\+\s", " ".join(statement))[0]
    statement = []
    name_match = re.match(r"\s*-\s+(\S+)", text)
    if not name_match:
        continue
    net = name_match.group(1)
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
        inst = inst.replace("\\", "")
        if pin in OUTPUT_PINS:
            drives[inst] = net
        else:
            loads[net].append((inst, pin))


def endpoint_kind(inst, pin):
    cell = placed.get(inst, "")
    if cell.startswith("RM_IHPSG13"):
        return "SRAM input pins"
    base = re.sub(r"(\[\d+\])+", "", re.sub(r"\$.*", "", inst))
    register = base.split(".")[-1]
    unit = base.split(".")[0]
    return f"{unit} {register}, {'scan input' if pin == 'SCD' else 'data input'}"


hold_kinds = collections.Counter()
hold_buffers = [name for name in placed if re.match(r"^hold\d+$", name)]
for name in hold_buffers:
    seen = set()
    stack = [drives.get(name)]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if REPEATER.match(placed.get(inst, "")) and inst in drives:
                stack.append(drives[inst])
            else:
                hold_kinds[endpoint_kind(inst, pin)] += 1
print(f"hold buffers {len(hold_buffers)}, endpoints behind them:")
ranked = hold_kinds.most_common()
for kind, count in ranked[:12]:
    print(f"  {count:6d}  {kind}")
if len(ranked) > 12:
    print(f"  {sum(count for _, count in ranked[12:]):6d}  {len(ranked) - 12} other registers")

for entry in unknown[:20]:
    print(f"unknown kind: {entry}")
if unknown or kept + sum(added.values()) != total:
    print(f"FAIL cell-kinds: {len(unknown)} added cells of no known kind")
    sys.exit(1)
print(f"PASS cell-kinds: {total} placed instances, {total - len(synth):+d} against synthesis")
