#!/usr/bin/env python3
"""Prints the test generator's summary and fails below the test coverage bar, or on a summary without its
figures.

usage: coverage.py SUMMARY_JSON BAR_PCT
"""

import json
import sys

summary = json.load(open(sys.argv[1]))
bar = float(sys.argv[2])
classes = summary["classes"]
names = ["detected", "chain", "tied", "unused", "redundant", "blocked", "aborted", "undetected"]
print(f"faults {summary['faults']}, {summary['collapsed']} after collapsing; "
      + ", ".join(f"{name} {classes.get(name, 0)}" for name in names))
print(f"test coverage {summary['test_coverage_pct']:.2f}%, fault coverage {summary['fault_coverage_pct']:.2f}%, "
      f"{summary['patterns']} patterns, {summary['cycles']} tester cycles, {summary['test_time_us']:.1f} us at 25 MHz")
if sum(classes.values()) != summary["collapsed"]:
    raise SystemExit("FAIL test coverage: the classes do not add up to the collapsed faults")
if summary["test_coverage_pct"] < bar:
    raise SystemExit(f"FAIL test coverage: {summary['test_coverage_pct']:.2f}% is below {bar}%")
print(f"PASS test coverage: at least {bar}%")
