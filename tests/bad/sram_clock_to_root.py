#!/usr/bin/env python3
"""Writes a copy of a layout's DEF with the lower west template SRAM's clock pin (A_CLK) moved onto the clk tree's
root net, clknet_0_clk, where release 1.7's tree stage had put it, so that the clock window check must fail on it.

usage: sram_clock_to_root.py DEF OUT_DEF
"""

import os
import re
import sys

# The design's instance prefix, and the SRAM (the lower west template SRAM of charlock_cpe, template SRAM 1 of the
# derivative), from the make
prefix = os.environ.get("DESIGN_PREFIX", "")
sram = sys.argv[3] if len(sys.argv) > 3 else "u_sram2"

text = open(sys.argv[1]).read()
pin = f"( {prefix}u_template_store.{sram}.u_macro A_CLK )"
if text.count(pin) != 1:
    sys.exit(f"{pin} is not on exactly one net of {sys.argv[1]}")
text = text.replace(" " + pin, "", 1)
root = re.search(r"^(\s*- clknet_0_clk )", text, re.M)
if root is None:
    sys.exit(f"no net clknet_0_clk in {sys.argv[1]}")
text = text[:root.end()] + pin + " " + text[root.end():]
open(sys.argv[2], "w").write(text)
print(f"{pin} moved onto clknet_0_clk")
