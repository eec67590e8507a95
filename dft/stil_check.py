#!/usr/bin/env python3
"""Reads a STIL view back and compares its vectors with the tester cycles that it was written from.

usage: stil_check.py STIL VECTORS
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from patterns import read_stil  # noqa: E402

rows, lengths = read_stil(sys.argv[1])
cycles = []
for line in open(sys.argv[2]):
    if line.startswith("#") or not line.strip():
        continue
    mode, inputs, expected = line.split()
    cycles.append((mode, inputs, expected))
if not rows:
    raise SystemExit("FAIL STIL read-back: no vectors")
if rows != cycles:
    differ = next(i for i, (a, b) in enumerate(zip(rows + [None] * len(cycles), cycles)) if a != b)
    raise SystemExit(f"FAIL STIL read-back: {len(rows)} vectors against {len(cycles)} cycles, first difference at {differ}")
print(f"PASS STIL read-back: {len(rows)} vectors, {len(lengths)} chains of {max(lengths)} cells at most")
