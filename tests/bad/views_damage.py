#!/usr/bin/env python3
"""Damaged copies of the hand-off views, one fault for each part of the readback."""

import re
import shutil
import sys
from pathlib import Path

views = Path(sys.argv[1])
bad = Path(sys.argv[2])
top = sys.argv[3] if len(sys.argv) > 3 else "charlock_cpe"
bad.mkdir(parents=True, exist_ok=True)

# LEF: the first spectrum data pin moved to the east edge
lef = (views / f"{top}.lef").read_text()
width = float(re.search(r"SIZE ([\d.]+) BY", lef).group(1))
pin = re.search(r"(  PIN s_axis_tdata\[0\]\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)", lef, re.S)
depth = float(pin.group(4)) - float(pin.group(2))
moved = f"{pin.group(1)}{width - depth:.2f} {pin.group(3)} {width:.2f} {pin.group(5)}{pin.group(6)}"
(bad / f"{top}.lef").write_text(lef[:pin.start()] + moved + lef[pin.end():])

# Slow Liberty: the setup arc of s_axis_tvalid 3 ns longer
liberty = (views / f"{top}_slow.lib").read_text()
start = liberty.index('pin("s_axis_tvalid")')
setup = liberty.index("timing_type : setup_rising;", start)
end = liberty.index("      }\n", liberty.index("fall_constraint", setup))
longer = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 3.0:.5f}", liberty[setup:end])
(bad / f"{top}_slow.lib").write_text(liberty[:setup] + longer + liberty[end:])

# Fast Liberty: the slow view under the fast name, as a session with both corners loaded would write it
(bad / f"{top}_fast.lib").write_text(liberty.replace(f"{top}_slow", f"{top}_fast"))

# Netlist: the A and B inputs of the first two-input NAND swapped
netlist = (views / f"{top}.v").read_text()
cell = re.search(r"sg13g2_nand2_1 \S+ \((.*?)\);", netlist, re.S)
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(1)))
swapped = cell.group(0).replace(f".A({pins['A']})", ".A(@B@)").replace(f".B({pins['B']})", f".B({pins['A']})")
swapped = swapped.replace(".A(@B@)", f".A({pins['B']})")
(bad / f"{top}.v").write_text(netlist[:cell.start()] + swapped + netlist[cell.end():])

# SPEF: the first net's parasitics left out
spef = (views / f"{top}_slow.spef").read_text()
first = spef.index("*D_NET")
(bad / f"{top}_slow.spef").write_text(spef[:first] + spef[spef.index("*END\n", first) + 5:])

shutil.copy(views / f"{top}_fast.spef", bad / f"{top}_fast.spef")
print(f"damaged views in {bad}")
