#!/bin/bash
# Release 1.5's change on release 1.4's routed database: edit, route the changed nets alone, splice. Where the
# route leaves a violation at a spare cell's pin (an output that the held wiring covers), that cell is listed as
# blocked and the edit is made again without it, at most four passes. Every pass is logged.
#
# Environment: BASE_BUILD, FLOW_BUILD, EVENT_GROUP, FLAG_GROUP, SHIFT_SDC, FLOW_THREADS, PNR (the layout tool)
set -euo pipefail
build=$FLOW_BUILD
blocked=""
: > "$build/eco_passes.txt"
for pass in 1 2 3 4; do
  BLOCKED="$blocked" $PNR -log "$build/6_1_edit.log" eco/edge_peak.tcl > /dev/null
  $PNR -log "$build/6_2_route.log" eco/edge_peak_route.tcl > /dev/null
  found=$(python3 eco/blocked_pins.py "$build/6_2_route_drc.rpt" "$build/6_1_edit.def" "$build/eco_nets.txt")
  echo "pass $pass: blocked before [${blocked# }], route violations $(grep -c '^violation type' "$build/6_2_route_drc.rpt" || true), newly blocked [$(echo $found)]" \
    | tee -a "$build/eco_passes.txt"
  if [ -z "$found" ]; then
    python3 eco/def_splice.py "$build/6_1_edit.def" "$build/6_2_route.def" "$build/eco_nets.txt" "$build/6_3_patched.def"
    exit 0
  fi
  blocked="$blocked $(echo $found)"
done
echo "FAIL change: the route still leaves violations after four passes" >&2
exit 1
