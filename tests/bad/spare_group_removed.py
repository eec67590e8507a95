#!/usr/bin/env python3
"""Writes a copy of a layout's DEF without the spare group nearest the control-logic cell that lies farthest from
any spare flop, so that the spare check must fail on it.

usage: spare_group_removed.py DEF OUT_DEF
"""

import math
import os
import re
import sys

# The design's instance prefix (u_cpe. in the derivative), from the make
prefix = os.environ.get("DESIGN_PREFIX", "")

text = open(sys.argv[1]).read()
places = {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    places[name] = (int(x), int(y))
flops = {name: xy for name, xy in places.items() if re.match(re.escape(prefix) + r"g_spare\\\[\d+\\\]\.u_group\.u_flop_", name)}
control = [xy for name, xy in places.items()
           if name.startswith(prefix) and name[len(prefix):].replace("\\", "").split(".")[0] in ("u_regs", "u_sequencer", "u_input", "u_peak", "u_output",
                                                         "u_line_stats")]
if not flops or not control:
    sys.exit("no spare flops or control-logic cells found")
farthest = max(control, key=lambda point: min(math.dist(point, xy) for xy in flops.values()))
nearest = min(flops, key=lambda name: math.dist(farthest, flops[name]))
group = nearest.split(".u_flop_")[0] + "."
print(f"removing {group.replace(chr(92), '')}*")

# Components and net connections of the group go
lines = []
for line in text.split("\n"):
    if line.lstrip().startswith(f"- {group}"):
        continue
    lines.append(line)
text = "\n".join(lines)
text = re.sub(r"\( " + re.escape(group) + r"\S+ \S+ \)", "", text)
open(sys.argv[2], "w").write(text)
