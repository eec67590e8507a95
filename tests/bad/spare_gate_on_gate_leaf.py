#!/usr/bin/env python3
"""Writes a copy of a layout's DEF in which spare group 0's clock gate hangs on the clk net that feeds a functional
clock gate (the register file's access gate) in place of its own leaf, so that the spare check must fail on it: that
net clocks no flop, as the leaf of release 1.5's first layout did.

usage: spare_gate_on_gate_leaf.py DEF OUT_DEF
"""

import os
import re
import sys

prefix = os.environ.get("DESIGN_PREFIX", "")

text = open(sys.argv[1]).read()
pin = f"( {prefix}g_spare\\[0\\].u_group.u_gate CLK )"
if pin not in text:
    sys.exit("spare group 0's gate clock pin not found")
text = text.replace(" " + pin, "", 1)
match = re.search(r"\( " + re.escape(prefix) + r"u_regs\.u_access_gate\.u_cell CLK \)", text)
if not match:
    sys.exit("the access gate's clock pin not found")
text = text[:match.end()] + " " + pin + text[match.end():]
open(sys.argv[2], "w").write(text)
print("spare group 0's gate moved to the access gate's clock net")
