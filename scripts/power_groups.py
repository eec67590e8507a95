#!/usr/bin/env python3
"""Power of the sign-off run's workload by group of cells, from the sign-off power check's table of instances."""
import argparse
import collections
import csv
import re
import sys

# Groups by instance name and cell, first match wins
GROUPS = [
    ("SRAMs, spectrum", lambda name, cell: cell.startswith("RM_IHPSG13_2P")),
    ("SRAMs, template", lambda name, cell: cell.startswith("RM_IHPSG13_1P")),
    ("clock tree and gates", lambda name, cell: re.match(r"clkbuf_|clkload|.*_clock(_\d+)?$|(clk|pclk)_root", name)
        or "slgcp" in cell),
    ("lanes, product and accumulator registers", lambda name, cell: name.startswith("u_mac_array")
        and re.search(r"\.(product_q|accumulator)\[", name)),
    ("lanes, sum registers", lambda name, cell: name.startswith("u_mac_array") and ".sum_q[" in name),
    ("lanes, multipliers, adders and flags", lambda name, cell: name.startswith("u_mac_array")),
    ("pixel window", lambda name, cell: name.startswith("u_window.")),
    ("tap broadcast", lambda name, cell: name.startswith("u_tap_broadcast.")),
    ("peak stage and divider", lambda name, cell: name.startswith("u_peak.")),
    ("input stage and sequencer", lambda name, cell: re.match(r"u_(input|sequencer)\.", name)),
    ("template store logic", lambda name, cell: name.startswith("u_template_store.")),
    ("register file, bridge, output, resets", lambda name, cell: re.match(r"u_(regs|apb_bridge|output|\w*reset\w*|srst_gen)\.", name)),
    ("buffers and tie cells added by the layout", lambda name, cell: True),
]

parser = argparse.ArgumentParser()
parser.add_argument("table", help="instances.tsv of the sign-off power check")
args = parser.parse_args()

power = collections.Counter()
count = collections.Counter()
rows = 0
try:
    reader = csv.DictReader(open(args.table), delimiter="\t")
    for row in reader:
        name = row["instance"].replace("\\", "")
        if re.match(r"sg13g2_(fill|decap)_", row["cell"]):
            continue
        for group, test in GROUPS:
            if test(name, row["cell"]):
                power[group] += float(row["total_w"]) * 1e3
                count[group] += 1
                break
        rows += 1
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL power-groups: {args.table} could not be read ({error})")
    sys.exit(1)
if rows == 0:
    print(f"FAIL power-groups: no instances in {args.table}")
    sys.exit(1)

total = sum(power.values())
for group, _ in GROUPS:
    print(f"{group:45s} {count[group]:7d} {power[group]:8.2f} mW {100 * power[group] / total:5.1f}%")
print(f"{'total':45s} {rows:7d} {total:8.2f} mW")
print(f"PASS power-groups: {rows} instances, {total:.2f} mW")
