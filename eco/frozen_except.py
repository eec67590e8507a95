#!/usr/bin/env python3
"""Writes the cells that the change removes into the [frozen] except list of the change's sign-off configuration.

usage: frozen_except.py PLAN_JSON CONFIG
"""

import json
import re
import sys

BEGIN = "    # Removed cells, written by eco/frozen_except.py from the patch plan\n"
END = "    # End of removed cells\n"

plan = json.load(open(sys.argv[1]))
text = open(sys.argv[2]).read()
lines = "".join(f'    "{name}",\n' for name in sorted(plan["cells_removed"]))
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    raise SystemExit(f"frozen_except: no list of removed cells in {sys.argv[2]}")
text = pattern.sub(lambda _: BEGIN + lines + END, text)
open(sys.argv[2], "w").write(text)
print(f"frozen_except: {len(plan['cells_removed'])} removed cells listed")
