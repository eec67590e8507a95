#!/usr/bin/env python3
"""Writes charlock_cpe_tpl2's pin plan from charlock_cpe's: each pin on its edge and in its order, the south pins
where they are, the spectrum input moved with the input stage's band, the results at their height on the new east
edge."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="charlock_cpe's pin plan (flow/pin_plan.tcl)")
parser.add_argument("output")
parser.add_argument("--base-die", type=float, nargs=2, default=(1910.88, 1273.86))
parser.add_argument("--die", type=float, nargs=2, default=(1842.72, 1228.50))
parser.add_argument("--west-shift", type=float, default=-194.46,
                    help="the move of the lower spectrum SRAM's top edge, which bounds the input stage's band")
args = parser.parse_args()

pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
base_width, base_height = args.base_die
width, height = args.die
lines = []
for line in open(args.base):
    if line.startswith("#"):
        continue
    match = pattern.fullmatch(line.strip())
    if not match:
        sys.exit(f"FAIL pin plan: cannot read '{line.strip()}'")
    name, layer, x, y, size_x, size_y = match.groups()
    x, y = float(x), float(y)
    if y < 1.0:
        edge = "south"
    elif x < 1.0:
        edge = "west"
        y += args.west_shift
    elif x > base_width - 1.0:
        edge = "east"
        x = width - (base_width - x)
    else:
        sys.exit(f"FAIL pin plan: {name} is on no edge that the derivative keeps")
    if not (0.0 < x < width and 0.0 < y < height):
        sys.exit(f"FAIL pin plan: {name} falls outside the derivative's die")
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                 f"-pin_size {{{size_x} {size_y}}}")

with open(args.output, "w") as output:
    output.write("# Pin plan of charlock_cpe_tpl2, written by scripts/pin_plan_tpl2.py from flow/pin_plan.tcl; do not edit "
                 "by hand\n")
    output.write("\n".join(lines) + "\n")
print(f"pin plan: {len(lines)} signal pins")
