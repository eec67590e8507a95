#!/usr/bin/env python3
"""Utilization of cells and macros over the core, at the floorplan and on the final layout.

The outline was sized for 53% at RTL freeze and stays fixed, so a later, smaller netlist starts lower and only a
floorplan above the target fails."""

import argparse
import os
import re
import sys

# Physical-only cells, which floorplan sizing does not count
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP"}

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--floorplan", required=True, help="DEF at the floorplan, from the synthesized netlist")
parser.add_argument("--scan", help="DEF after the scan swap, the netlist that placement starts from (reported only)")
parser.add_argument("--final", required=True, help="DEF of the final layout")
parser.add_argument("--target", type=float, default=53.0)
parser.add_argument("--tolerance", type=float, default=0.5)
args = parser.parse_args()


def read_lef(path, masters, sites):
    name = None
    kind = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if line[0] != " " and words[0] in ("MACRO", "SITE") and len(words) == 2:
            kind, name = words
            if kind == "MACRO":
                masters[name] = {"class": "", "size": None}
        elif name and words == ["END", name]:
            name = None
        elif name and kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = " ".join(words[1:])
        elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
            if kind == "MACRO":
                masters[name]["size"] = size
            else:
                sites[name] = size


def utilization(path, masters, sites):
    dbu = None
    rows = []
    cell_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0}
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            site, x, y = words[2], float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            if site not in sites:
                sys.exit(f"FAIL utilization: site {site} of {path} is in no LEF")
            width, height = sites[site]
            step_x = float(words[11]) / dbu if count_x > 1 else width
            step_y = float(words[12]) / dbu if count_y > 1 else height
            x0, y0 = x / dbu, y / dbu
            rows.append((x0, y0, x0 + step_x * (count_x - 1) + width, y0 + step_y * (count_y - 1) + height))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            master = masters.get(match.group(2))
            if master is None or master["size"] is None:
                sys.exit(f"FAIL utilization: master {match.group(2)} of {path} is in no LEF")
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macro_area += area
                counts["macros"] += 1
            elif master["class"] in PHYSICAL_CLASSES:
                counts["physical"] += 1
            else:
                cell_area += area
                counts["cells"] += 1
    if dbu is None or not rows or counts["cells"] == 0:
        sys.exit(f"FAIL utilization: {path} has no units, rows or cells")

    # The core is the box around every row, as the floorplan drew it before rows were cut at the macros
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cell_area + macro_area) / core_area
    print(f"{path}: {counts['cells']} cells {cell_area:.0f} um2, {counts['macros']} macros {macro_area:.0f} um2, "
          f"{counts['physical']} physical-only cells left out, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {percent:.2f}%")
    return percent


for path in args.lef + [args.floorplan, args.final] + ([args.scan] if args.scan else []):
    if not os.path.isfile(path):
        sys.exit(f"FAIL utilization: {path} is missing")

masters = {}
sites = {}
for lef in args.lef:
    read_lef(lef, masters, sites)

floorplan = utilization(args.floorplan, masters, sites)
scan = utilization(args.scan, masters, sites) if args.scan else None
final = utilization(args.final, masters, sites)

summary = f"floorplan {floorplan:.2f}% (at most {args.target + args.tolerance:g}% in the outline fixed for {args.target:g}%), "
if scan is not None:
    summary += f"with scan flops {scan:.2f}%, "
summary += f"final {final:.2f}%"
if floorplan > args.target + args.tolerance:
    print(f"FAIL utilization: {summary}")
    sys.exit(1)
print(f"PASS utilization: {summary}")
