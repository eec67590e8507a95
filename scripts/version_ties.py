#!/usr/bin/env python3
"""The version field's tie cells on the final layout: for each bit of ID 15:8, one tie-high and one tie-low cell side
by side in one row, exactly one of them driving the register file's read logic. Prints the version that the
connections give, and fails where it is not the expected one.

usage: version_ties.py DEF [EXPECTED]   (EXPECTED as 0x02; default 0x02, release 1.4's version)
"""

import os
import re
import sys

text = open(sys.argv[1]).read()
expected = int(sys.argv[2], 16) if len(sys.argv) > 2 else 0x02
PREFIX = os.environ.get("DESIGN_PREFIX", "")
cells = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- " + re.escape(PREFIX) + r"(u_regs\.u_version\.g_bit\\\[(?:\d)\\\]\.u_(?:high|low)) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)",
        text, re.M):
    cells[name.replace("\\", "")] = (master, int(x), int(y))
width = {"sg13g2_tiehi": 1920, "sg13g2_tielo": 1920}
nets_section = text[text.index("\nNETS"):]
loads = {}
for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets_section, re.M | re.S):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split(" + ")[0].split("\n+")[0])
    for inst, pin in pins:
        inst = inst.replace("\\", "")
        inst = inst[len(PREFIX):] if PREFIX and inst.startswith(PREFIX) else inst
        if inst.startswith("u_regs.u_version.") and pin in ("L_HI", "L_LO"):
            loads[inst] = len(pins) - 1

failures = []
version = 0
for bit in range(8):
    high, low = f"u_regs.u_version.g_bit[{bit}].u_high", f"u_regs.u_version.g_bit[{bit}].u_low"
    if high not in cells or low not in cells:
        failures.append(f"bit {bit}: {'tie-high' if high not in cells else 'tie-low'} cell missing")
        continue
    (_, hx, hy), (_, lx, ly) = cells[high], cells[low]
    side_by_side = hy == ly and abs(hx - lx) == width["sg13g2_tiehi"]
    used = [name for name in (high, low) if loads.get(name, 0) > 0]
    print(f"bit {bit}: tie-high at {hx / 1000:.2f} {hy / 1000:.2f}, tie-low at {lx / 1000:.2f} {ly / 1000:.2f}, "
          f"{'side by side' if side_by_side else 'apart'}, connected: {', '.join(n.split('.')[-1] for n in used) or 'none'}")
    if not side_by_side:
        failures.append(f"bit {bit}: the two cells are not side by side in one row")
    if len(used) != 1:
        failures.append(f"bit {bit}: {len(used)} of its two cells drive logic")
    elif used[0] == high:
        version |= 1 << bit
print(f"version field from the connections: 0x{version:02X}")
if not failures and version != expected:
    failures.append(f"the connections give version 0x{version:02X}, expected 0x{expected:02X}")
for failure in failures:
    print(f"FAIL version ties: {failure}")
if failures:
    sys.exit(1)
print(f"PASS version ties: eight pairs side by side, one cell of each connected, version 0x{version:02X}")
