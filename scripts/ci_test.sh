#!/usr/bin/env bash
# the checks of every landing, each a make target; ends with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; the end of $log:"
        tail -25 "$log" | sed 's/^/   | /'
    fi
}

step bench signoff run signoff/topsail_ulc.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench
step eco-sources make eco-src
step eco-bench signoff run signoff/topsail_ulc_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-bench
step model make pytest
step units make units
step synth make synth
step place make place
step place-checks make place-checks
step equivalence make equivalence
step early make early
step placed-design make placed-check
step scan-shift make -f Makefile -f mk/checks.mk check-scan-shift
step padding make -f Makefile -f mk/checks.mk check-padding
step reset-x make -f Makefile -f mk/checks.mk check-reset-x
step check-cases make -f Makefile -f mk/checks.mk check-cases
step trunk-tracks make -f Makefile -f mk/checks.mk check-cases CHECK_CASES=trunk_tracks
step pin-access make check-pin-access-cases
step metal-holes make -f Makefile -f mk/checks.mk check-metal-holes-cases

echo "steps that failed: ${failures[*]:-none}"
echo "total time: $SECONDS s"
echo "$passed passed, $failed failed" | tee build/ci/summary.txt
[ "$failed" -eq 0 ]
