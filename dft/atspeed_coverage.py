#!/usr/bin/env python3
"""Prints the at-speed generator's summary and fails below the test coverage bar, or on a summary without its
figures. The test coverage counts launch-on-capture detections only; chain, clock, held, tied, unused and redundant
faults are left out of both sides, and their counts are printed.

usage: atspeed_coverage.py SUMMARY_JSON BAR_PCT
"""

import json
import sys

summary = json.load(open(sys.argv[1]))
bar = float(sys.argv[2])
classes = summary["classes"]
names = ["detected", "blocked", "not_launchable", "aborted", "undetected"]
excluded = ["chain", "clock", "held", "tied", "unused", "redundant"]
print(f"faults {summary['faults']}, {summary['collapsed']} after collapsing; counted: "
      + ", ".join(f"{name} {classes.get(name, 0)}" for name in names)
      + "; left out: " + ", ".join(f"{name} {classes.get(name, 0)}" for name in excluded))
print(f"test coverage {summary['test_coverage_pct']:.2f}%, fault coverage {summary['fault_coverage_pct']:.2f}%, "
      f"{summary['patterns']} patterns ({summary['clk_patterns']} clk, {summary['pclk_patterns']} pclk), "
      f"{summary['cycles']} tester cycles, {summary['test_time_us']:.1f} us at 25 MHz")
print(f"scan flip-flops changing at the launch edge: mean {summary['launch_changes_mean']}, most "
      f"{summary['launch_changes_max']} of {summary['scan_flops']}")
if sum(classes.values()) != summary["collapsed"]:
    raise SystemExit("FAIL at-speed coverage: the classes do not add up to the collapsed faults")
counted = summary["collapsed"] - sum(classes.get(name, 0) for name in excluded)
coverage = 100.0 * classes.get("detected", 0) / counted
if abs(coverage - summary["test_coverage_pct"]) > 0.01:
    raise SystemExit(f"FAIL at-speed coverage: the classes give {coverage:.3f}%, the summary "
                     f"{summary['test_coverage_pct']}%")
if summary["test_coverage_pct"] < bar:
    raise SystemExit(f"FAIL at-speed coverage: {summary['test_coverage_pct']:.2f}% is below {bar}%")
print(f"PASS at-speed coverage: at least {bar}%")
