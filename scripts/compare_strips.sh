#!/usr/bin/env bash
# the ECO may add no shape on the reserved strips: its block shape count against the base layout's
# usage: scripts/compare_strips.sh BASE_LOG ECO_LOG (logs of the reserved tracks check)
set -u

count() {
    local line
    line=$(grep -E '^(PASS|FAIL) block_shapes: [0-9]+ block shapes on the' "$1") || return 1
    [[ $(wc -l <<< "$line") -eq 1 ]] || return 1
    [[ $line =~ block_shapes:\ ([0-9]+)\ block\ shapes ]] || return 1
    echo "${BASH_REMATCH[1]}"
}

base=$(count "$1") || { echo "eco strips: FAIL (no block shape count in $1)"; exit 1; }
eco=$(count "$2") || { echo "eco strips: FAIL (no block shape count in $2)"; exit 1; }
if [[ $eco -le $base ]]; then
    echo "PASS eco_strips: $eco block shapes on the strips after the ECO, $base before"
    echo "eco strips: PASS"
else
    echo "FAIL eco_strips: $eco block shapes on the strips after the ECO, $base before: the ECO added $((eco - base))"
    echo "eco strips: FAIL"
    exit 1
fi
