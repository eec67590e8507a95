#!/bin/bash
# Runs one check into its log and passes only on a clean exit with a PASS line

name=$1
log=$2
detail=$3
shift 3
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

summary=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
grep -E "$detail|^note" "$log"
if [[ $status -eq 0 && $summary == PASS* ]]; then
    echo "$summary"
    exit 0
fi
if [[ $summary != FAIL* ]]; then
    tail -15 "$log"
    summary="FAIL $name: exit status $status and no verdict, see $log"
fi
echo "$summary"
exit 1
