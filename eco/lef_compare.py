#!/usr/bin/env python3
"""Compares a layout's abstract with an earlier release's: every pin's shapes, the supply straps and the
obstructions must be equal. Antenna figures of the pins may differ, since routes behind the pins change; they are
counted, not compared.

usage: lef_compare.py RELEASE_LEF CHANGED_LEF
"""

import re
import sys


def sections(path):
    found = {}
    name = None
    body = []
    antenna = 0
    for line in open(path):
        words = line.split()
        if not words:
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
    return found, antenna


release, release_antenna = sections(sys.argv[1])
changed, changed_antenna = sections(sys.argv[2])
failures = []
for name in sorted(set(release) | set(changed)):
    if name not in changed:
        failures.append(f"{name} is missing")
    elif name not in release:
        failures.append(f"{name} is new")
    elif release[name] != changed[name]:
        failures.append(f"{name} differs in its shapes")
pins = [n for n in release if n.startswith("pin ")]
supply = [n for n in pins if n in ("pin VDD", "pin VSS")]
shapes = sum(len(release[n]) for n in release)
print(f"{len(pins)} pins ({len(supply)} supply pins with their straps), obstructions, {shapes} lines compared")
print(f"antenna lines: {release_antenna} in the earlier release, {changed_antenna} in this one (not compared)")
for failure in failures:
    print(f"FAIL lef: {failure}")
if failures:
    sys.exit(1)
print("PASS lef: pins, supply straps and obstructions equal to the earlier release")
