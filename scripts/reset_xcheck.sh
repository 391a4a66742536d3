#!/usr/bin/env bash
# four-state simulation of the RTL and the synthesized netlist: no control output is unknown
# after reset, with and without traffic
set -uo pipefail
: "${SIM_RUN:?}" "${SIM_GATE_FLAGS?}" "${PDK_ROOT:?}"
out=${XCHECK_OUT:-build/checks/xcheck}
runs=${XCHECK_RUNS:-rtl netlist}
netlist=${XCHECK_NETLIST:-build/synth/topsail_ulc.v}
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

give_up() {
    echo "FAIL setup: $1"
    echo "reset four-state: FAIL"
    exit 1
}

# the RTL as the design lists it, unless a run names its own sources
if [[ -n "${XCHECK_SOURCES:-}" ]]; then
    sources=$XCHECK_SOURCES
else
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || give_up "cannot read design.json"
fi
for file in "$models/primitives.v" "$models/sky130_fd_sc_hd.v" sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/xcheck/reset_xcheck_tb.sv $sources; do
    [[ -f "$file" ]] || give_up "$file is missing"
done

status=0
for run in $runs; do
    case $run in
        rtl) design=$sources ;;
        netlist)
            [[ -f "$netlist" ]] || give_up "$netlist is missing"
            design=$netlist ;;
        *) give_up "unknown run '$run'" ;;
    esac
    {
        echo "$models/primitives.v"
        echo "$models/sky130_fd_sc_hd.v"
        echo sim/sky130_sram_1kbyte_1rw1r_32x256_8.v
        printf '%s\n' $design
        echo tests/xcheck/reset_xcheck_tb.sv
    } > "$out/$run.f"

    start=$SECONDS
    # shellcheck disable=SC2086
    $SIM_RUN $SIM_GATE_FLAGS -f "$out/$run.f" --top reset_xcheck_tb > "$out/$run.log" 2>&1
    simulated=$?
    result=$(grep -E "^(PASS|FAIL) edges:" "$out/$run.log" | sed -E 's/^(PASS|FAIL) edges: //')
    if [[ $simulated -eq 0 ]] && grep -q "^reset four-state: PASS" "$out/$run.log"; then
        echo "PASS $run: $result ($((SECONDS - start)) s)"
    else
        echo "FAIL $run: ${result:-the simulation ended without a result, see $out/$run.log} ($((SECONDS - start)) s)"
        grep -E "^(unknown|FAIL) " "$out/$run.log" | grep -v "^FAIL edges" | sed 's/^/  /'
        grep -qE "^(PASS|FAIL) edges:" "$out/$run.log" || tail -10 "$out/$run.log" | sed 's/^/  /'
        status=1
    fi
done

echo "reset four-state: $([[ $status -eq 0 ]] && echo PASS || echo FAIL)"
exit $status
