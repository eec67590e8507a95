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

# A failure that the pending list names (a row whose key is the check's name or the start of it) stays open, as
# the sign-off command keeps its own listed failures; the bad inputs' runs give no list. A macro's checks other
# than charlock_cpe's are named with its CHECK_PREFIX in the list.
if [[ -n $PENDING_FILE && -f $PENDING_FILE && $summary == FAIL* ]]; then
    listed=${CHECK_PREFIX:-}$name
    while read -r key reason; do
        [[ -z $key || $key == \#* || $key == *:* ]] && continue
        if [[ $listed == "$key" || $listed == "$key"-* ]]; then
            echo "OPEN $listed: listed in $PENDING_FILE as $key"
            exit 0
        fi
    done < "$PENDING_FILE"
fi
exit 1
