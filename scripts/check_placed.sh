#!/usr/bin/env bash
set -uo pipefail
: "${PNR_RUN:?}" "${KIT_DIR:?}"
cases=tests/cases/placed_check
out=build/flow/placed_check_cases
mkdir -p "$out"
passed=0
failed=0

run_check() {
    local log=$1 def=$2 settings=$3
    SETTINGS="$settings" PLACED_DEF="$def" KIT_DIR="$KIT_DIR" $PNR_RUN scripts/check_placed.tcl > "$log" 2>&1
}

# the base design passes, and each case fails on its own check
if run_check "$out/base.log" "$cases/base.def" "$cases/settings.tcl" && grep -q "placed check: 0 failed" "$out/base.log"; then
    echo "pass base: the check accepts the base design"
    passed=$((passed + 1))
else
    echo "FAIL base: the check rejects the base design"
    grep -E "^FAIL" "$out/base.log"
    failed=$((failed + 1))
fi

while read -r name design extra check; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    settings="$cases/settings.tcl"
    [[ "$extra" != "-" ]] && settings="$settings $cases/$extra"
    if run_check "$out/$name.log" "$cases/$design.def" "$settings"; then
        echo "FAIL $name: the check passed"
        failed=$((failed + 1))
    elif grep -q "^FAIL $check:" "$out/$name.log"; then
        echo "pass $name: $(grep -m1 "^FAIL $check:" "$out/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: the check failed, but not on $check"
        grep -E "^FAIL" "$out/$name.log"
        failed=$((failed + 1))
    fi
done < "$cases/cases.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
