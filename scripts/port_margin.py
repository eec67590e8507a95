#!/usr/bin/env python3
"""Margin of a port group beyond the block's share, as the slow view's readback gives it, against its target.

usage: port_margin.py VIEWS_SLOW_LOG GROUP MIN_NS
"""

import re
import sys

log, group, minimum = sys.argv[1], sys.argv[2], float(sys.argv[3])
margin = None
try:
    lines = open(log).readlines()
except OSError as error:
    print(f"FAIL port margin: {error}")
    sys.exit(1)
for line in lines:
    found = re.search(r"\| slow " + re.escape(group) + r" +\|.*setup slack +(-?[\d.]+) \(block share ([\d.]+) ns\)", line)
    if found:
        margin, share = float(found.group(1)), float(found.group(2))
if margin is None:
    print(f"FAIL port margin: no line for '{group}' in {log}")
    sys.exit(1)
print(f"{group}: {margin:.3f} ns beyond the block's share of {share:.3f} ns")
if margin < minimum:
    print(f"FAIL port margin: {group} leaves {margin:.3f} ns, planned at least {minimum:.2f} ns")
    sys.exit(1)
print(f"PASS port margin: {group} leaves at least {minimum:.2f} ns beyond the share")
