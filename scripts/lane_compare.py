#!/usr/bin/env python3
"""Each lane's accumulator loop slack against a reference table of make lane-slack: fails where a lane lies more
than the tolerance below its reference, or where a lane is missing from either table.

With --beside TABLE, another table's figure of each lane is printed beside them (not judged).

usage: lane_compare.py REFERENCE_TABLE TABLE TOLERANCE_NS [--beside NAME=TABLE]
"""
import re
import sys


def lanes(path):
    table = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+\d+\s+(-?\d+\.\d+)\s", line)
        if match:
            table[int(match.group(1))] = float(match.group(2))
    return table


reference_file, table_file, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
reference, table = lanes(reference_file), lanes(table_file)
beside_name, beside = None, {}
if len(sys.argv) == 6 and sys.argv[4] == "--beside":
    beside_name, beside_file = sys.argv[5].split("=", 1)
    beside = lanes(beside_file)
elif len(sys.argv) != 4:
    sys.exit(__doc__)
failures = []
if beside_name and len(beside) != len(reference):
    failures.append(f"{beside_name}'s table has {len(beside)} lanes, the reference {len(reference)}")
if not reference or not table:
    failures.append(f"no lane read from {'the reference' if not reference else 'the table'}")
for lane in sorted(set(reference) | set(table)):
    if lane not in reference or lane not in table:
        failures.append(f"lane {lane} is missing from {'the reference' if lane not in reference else 'the table'}")
        continue
    change = table[lane] - reference[lane]
    also = f", {beside_name} {beside[lane]:.3f} ns" if lane in beside else ""
    print(f"lane {lane:2d}: {table[lane]:.3f} ns, reference {reference[lane]:.3f} ns, change {change:+.3f} ns{also}")
    if change < -tolerance:
        failures.append(f"lane {lane} lies {-change:.3f} ns below its reference, more than {tolerance:.3f} ns")
for failure in failures:
    print(f"FAIL lane compare: {failure}")
if failures:
    sys.exit(1)
print(f"PASS lane compare: {len(table)} lanes within {tolerance:.3f} ns of the reference or above it")
