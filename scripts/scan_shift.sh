#!/usr/bin/env bash
# shifts a pattern through every scan chain of the stitched netlist and checks it at scan_out
set -uo pipefail
: "${SIM_RUN:?}" "${SIM_GATE_FLAGS?}" "${PDK_ROOT:?}"
netlist=${SCAN_NETLIST:-}
report=${SCAN_REPORT:-}
out=${SCAN_OUT:-build/checks/scan}
chains=8
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

give_up() {
    echo "FAIL setup: $1"
    echo "scan shift: FAIL"
    exit 1
}

for file in "$netlist" "$report" "$models/primitives.v" "$models/sky130_fd_sc_hd.v" sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/scan/scan_shift_tb.sv; do
    [[ -n "$file" && -f "$file" ]] || give_up "'$file' is missing"
done
echo "netlist $netlist"
echo "chains as stitched: $report"

# stitched lengths, one line a chain; any other line of the form is a fault
lengths=()
for ((c = 0; c < chains; c++)); do
    line=$(grep -E "^chain $c: " "$report") || give_up "the report has no line for chain $c"
    [[ "$line" =~ ^chain\ $c:\ ([0-9]+)\ flops ]] || give_up "cannot read '$line'"
    lengths+=("${BASH_REMATCH[1]}")
done
extra=$(grep -cE "^chain ([0-9]+):" "$report")
[[ "$extra" -eq $chains ]] || give_up "the report lists $extra chains, not $chains"

# every scan flop of the netlist is on a chain
stitched=0
for length in "${lengths[@]}"; do
    stitched=$((stitched + length))
done
flops=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+\s' "$netlist")
status=0
if [[ "$flops" -eq "$stitched" ]]; then
    echo "PASS flops: $flops scan flops in the netlist, $stitched on the chains (${lengths[*]})"
else
    echo "FAIL flops: $flops scan flops in the netlist, $stitched on the chains (${lengths[*]})"
    status=1
fi

cat > "$out/files.f" <<EOF
$models/primitives.v
$models/sky130_fd_sc_hd.v
sim/sky130_sram_1kbyte_1rw1r_32x256_8.v
$netlist
tests/scan/scan_shift_tb.sv
EOF
plusargs=()
for ((c = 0; c < chains; c++)); do
    plusargs+=("+length$c=${lengths[$c]}")
done

start=$SECONDS
# shellcheck disable=SC2086
$SIM_RUN $SIM_GATE_FLAGS -f "$out/files.f" --top scan_shift_tb "${plusargs[@]}" > "$out/sim.log" 2>&1
simulated=$?
grep -E "^(PASS|FAIL) " "$out/sim.log"
echo "simulation took $((SECONDS - start)) s, log $out/sim.log"
if [[ $simulated -ne 0 ]] || ! grep -q "^scan shift: PASS" "$out/sim.log"; then
    grep -qE "^(PASS|FAIL) " "$out/sim.log" || tail -20 "$out/sim.log"
    status=1
fi

echo "scan shift: $([[ $status -eq 0 ]] && echo PASS || echo FAIL)"
exit $status
