#!/usr/bin/env python3
"""Writes the pin plan of a released abstract as the floorplan's place_pin commands, one signal pin a line."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="the released LEF abstract")
parser.add_argument("release", help="the release that the abstract belongs to, named in the header")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.lef).read()
lines = []
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    name, body = match.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if len(shapes) != 1:
        sys.exit(f"FAIL pin plan: pin {name} has {len(shapes)} shapes, not one")
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}}} "
                 f"-pin_size {{{x1 - x0:.3f} {y1 - y0:.3f}}}")
if not lines:
    sys.exit(f"FAIL pin plan: no signal pin in {args.lef}")

with open(args.output, "w") as output:
    output.write(f"# Pin plan of release {args.release}, written by scripts/pin_plan.py from its LEF abstract; "
                 "do not edit by hand\n")
    output.write("\n".join(sorted(lines, key=lambda line: re.sub(r"\[(\d+)\]", lambda m: f"[{int(m.group(1)):04d}]", line))) + "\n")
print(f"pin plan: {len(lines)} signal pins from {args.lef}")
