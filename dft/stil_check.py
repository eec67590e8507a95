#!/usr/bin/env python3
"""Reads a STIL view back and compares its vectors with the tester cycles that it was written from.

usage: stil_check.py STIL VECTORS                  one pattern set (dft/atpg.py's view)
       stil_check.py STIL NAME=VECTORS [...]       each named Pattern block of a view of several sets
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from patterns import read_stil, read_stil_sets  # noqa: E402


def cycles_of(path):
    cycles = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        mode, inputs, expected = line.split()
        cycles.append((mode, inputs, expected))
    return cycles


def compare(name, rows, cycles):
    if not rows:
        raise SystemExit(f"FAIL STIL read-back: no vectors in {name}")
    if rows != cycles:
        differ = next(i for i, (a, b) in enumerate(zip(rows + [None] * len(cycles), cycles)) if a != b)
        raise SystemExit(f"FAIL STIL read-back: {name}: {len(rows)} vectors against {len(cycles)} cycles, first "
                         f"difference at {differ}")


if all("=" in argument for argument in sys.argv[2:]):
    sets, lengths = read_stil_sets(sys.argv[1])
    wanted = dict(argument.split("=", 1) for argument in sys.argv[2:])
    if sorted(sets) != sorted(wanted):
        raise SystemExit(f"FAIL STIL read-back: pattern blocks {sorted(sets)}, expected {sorted(wanted)}")
    counts = []
    for name, path in wanted.items():
        compare(name, sets[name], cycles_of(path))
        counts.append(f"{name} {len(sets[name])}")
    print(f"PASS STIL read-back: vectors {', '.join(counts)}; {len(lengths)} chains of {max(lengths)} cells at most")
else:
    rows, lengths = read_stil(sys.argv[1])
    compare("the pattern", rows, cycles_of(sys.argv[2]))
    print(f"PASS STIL read-back: {len(rows)} vectors, {len(lengths)} chains of {max(lengths)} cells at most")
