#!/usr/bin/env python3
"""Tracks over the adjusted capacity that the last global route of the router's log leaves to detailed routing.

The router reports the end of each route as GRT-9010 (edges over the adjusted capacity) or, for an incremental
route that left none, GRT-1279 (no congestion markers stored). A route that leaves none on its first pass, such as
a metal-only change's route of a few nets, ends with its final congestion report (GRT-0096), whose Total row gives
the tracks over the adjusted capacity. An overflow that the log does not show is a failure.

usage: grt_overflow.py LOG
"""

import re
import sys

events = []
in_report = False
for line in open(sys.argv[1]):
    if "GRT-0096] Final congestion report" in line:
        in_report = True
        continue
    if in_report:
        found = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if found:
            events.append((int(found.group(3)), None, "GRT-0096"))
            in_report = False
        continue
    found = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
    if found:
        events.append((int(found.group(2)), int(found.group(1)), "GRT-9010"))
        continue
    found = re.search(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges", line)
    if found:
        events.append((int(found.group(1)), int(found.group(2)), "GRT-9038"))
        continue
    if "GRT-1279" in line and "stored no congestion markers" in line:
        events.append((0, 0, "GRT-1279"))

if not events:
    print(f"FAIL overflow: no end of a global route read from {sys.argv[1]}")
    sys.exit(1)
tracks, edges, source = events[-1]
first = next((event for event in events if event[2] == "GRT-9010"), None)
if first:
    print(f"first route: {first[0]} tracks over the adjusted capacity on {first[1]} gcell edges")
where = f"on {edges} gcell edges" if edges is not None else "in the final congestion report"
print(f"into detailed routing: {tracks} tracks over the adjusted capacity {where} ({source})")
if tracks:
    print(f"FAIL overflow: global routing leaves {tracks} tracks over the adjusted capacity")
    sys.exit(1)
print("PASS overflow: global routing leaves no track over the adjusted capacity")
