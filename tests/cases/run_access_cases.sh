#!/usr/bin/env bash
# run_access_cases.sh FOLDER VERDICT DRAWING: the cases of tests/cases/FOLDER for the drawing whose
# closing line is "VERDICT: PASS" or "FAIL" and whose stop names "the drawn DRAWING".
# Each line of cases.txt is laid out as in the other case folders. A failing case must stop the
# drawing through the flow's fail, with the item's FAIL line and the indented lines under it
# matching the reason; any other error, or a log without the closing verdict, fails the case.
# A case whose item is stop must end before anything is drawn, on an ERROR line that matches the
# reason, with no rule verdict, no closing verdict and no report.
set -u
folder=$1
closing_label=$2
drawing=$3
cd "$(dirname "$0")/../.."
out=${CHECKS_DIR:-build/checks}/$folder
mkdir -p "$out"
passed=0
failed=0
layout='^([^ ]+) +([^ ]+) +([^ ]+) +"(.+)" *(.*)$'

while IFS= read -r line; do
    if [[ $line =~ ^[[:space:]]*(#|$) ]]; then
        continue
    fi
    if [[ ! $line =~ $layout ]]; then
        failed=$((failed + 1))
        echo "FAIL unreadable case: $line"
        continue
    fi
    name=${BASH_REMATCH[1]}
    target=${BASH_REMATCH[2]}
    item=${BASH_REMATCH[3]}
    reason=${BASH_REMATCH[4]}
    variables=${BASH_REMATCH[5]}
    log=$out/$name.log
    rm -rf "${out:?}/$name"
    status=0
    make -s --no-print-directory "$target" CHECKS_DIR="$out/$name" $variables > "$log" 2>&1 || status=$?
    crashes=$(grep -E '^Error|\[ERROR' "$log" | head -3 || true)
    closing=$(grep -E "^$closing_label: (PASS|FAIL)\$" "$log" | tail -1 || true)
    stopped=$(grep -E "^ERROR: [0-9]+ rules failed on the drawn $drawing\$" "$log" || true)
    block=$(awk -v item="FAIL $item: " 'index($0, item) == 1 { found = $0; next } found && /^  / { found = found " | " substr($0, 3); next } found { print found; found = "" } END { if (found) print found }' "$log")
    shown=""
    if [[ -n $crashes ]]; then
        verdict="FAIL $name: the drawing stopped on an error"
    elif [[ $item == stop ]]; then
        shown=$(grep -m1 -E -- "$reason" "$log" | grep -E '^ERROR: ' || true)
        verdicts=$(grep -cE '^(PASS|FAIL) ' "$log" || true)
        reports=$(find "$out/$name/reports" -type f 2>/dev/null | head -1)
        if [[ $status -eq 0 ]]; then
            verdict="FAIL $name: the drawing did not stop"
        elif [[ -z $shown ]]; then
            verdict="FAIL $name: the drawing stopped, but on no ERROR line that matches \"$reason\""
        elif [[ -n $closing || $verdicts -gt 0 || -n $reports ]]; then
            verdict="FAIL $name: the drawing stopped only after it drew and checked"
        else
            verdict=pass
        fi
    elif [[ -z $closing ]]; then
        verdict="FAIL $name: the drawing ended without its closing verdict"
    elif [[ $item == pass ]]; then
        shown=$(grep -m1 -E -- "$reason" "$log" || true)
        if [[ $status -ne 0 || $closing != *PASS ]]; then
            verdict="FAIL $name: the rule check failed where it must pass"
        elif [[ -z $shown ]]; then
            verdict="FAIL $name: the rule check passed, but no line matches \"$reason\""
        else
            verdict=pass
        fi
    elif [[ $status -eq 0 || $closing != *FAIL || -z $stopped ]]; then
        verdict="FAIL $name: the rule check did not fail the stage"
    elif [[ -z $block ]]; then
        verdict="FAIL $name: the rule check failed, but not on $item"
    elif ! grep -qE -- "$reason" <<< "$block"; then
        verdict="FAIL $name: the rule check failed on $item, but not for \"$reason\""
    else
        verdict=pass
        shown=$(grep -m1 -E "^FAIL $item: " "$log" || true)
    fi
    if [[ $verdict == pass ]]; then
        passed=$((passed + 1))
        echo "pass $name: $shown"
    else
        failed=$((failed + 1))
        echo "$verdict"
        grep -E '^(FAIL|Error|ERROR)|\[ERROR' "$log" | head -5 | sed 's/^/  /' || true
    fi
done < "tests/cases/$folder/cases.txt"

echo "$closing_label cases: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
