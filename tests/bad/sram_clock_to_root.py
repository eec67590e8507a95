#!/usr/bin/env python3
"""Writes a copy of a layout's DEF with the lower west template SRAM's clock pin (A_CLK) moved onto the clk tree's
root net, clknet_0_clk, where release 1.7's tree stage had put it, so that the clock window check must fail on it.

usage: sram_clock_to_root.py DEF OUT_DEF
"""

import re
import sys

text = open(sys.argv[1]).read()
pin = "( u_template_store.u_sram2.u_macro A_CLK )"
if text.count(pin) != 1:
    sys.exit(f"{pin} is not on exactly one net of {sys.argv[1]}")
text = text.replace(" " + pin, "", 1)
root = re.search(r"^(\s*- clknet_0_clk )", text, re.M)
if root is None:
    sys.exit(f"no net clknet_0_clk in {sys.argv[1]}")
text = text[:root.end()] + pin + " " + text[root.end():]
open(sys.argv[2], "w").write(text)
print(f"{pin} moved onto clknet_0_clk")
