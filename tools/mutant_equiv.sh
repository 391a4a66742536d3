#!/usr/bin/env bash
# eqcheck of a mutated copy of the RTL against the RTL, in functional mode
# usage: tools/mutant_equiv.sh MUTANT OUT_DIR
# MUTANT is the sign-off draw's number of a surviving mutant; 8 is a caught one, kept as the
# check's own bad input
set -euo pipefail

mutant=$1
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/rtl" "$work/synth" "$work/equivalence"
mkdir -p "$work/rtl"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cp $rtl_files "$work/rtl/"

# the mutation, as a text edit of one file; an edit that changes nothing stops the run
mutate() {
    local file=$work/rtl/$1
    local before
    before=$(sha256sum "$file")
    perl -0pi -e "$2" "$file"
    [[ "$(sha256sum "$file")" != "$before" ]] || { echo "mutant $mutant: the edit of $1 matched nothing"; exit 4; }
}

case $mutant in
    8)
        mutate ulc_crossbar.sv 's/add_readout_valid <= input_readout_valid;/add_readout_valid <= 1'"'"'b0;/' ;;
    93)
        mutate ulc_polyphase.sv 's/(\n\s*)filter_q <= (upper_q \+ 16'"'"'\(lower_carry_q\);)(\n\s*end)/$3$1filter_q <= $2/' ;;
    95)
        mutate ulc_energy.sv 's/sram_write_enable <= integrate_valid & integrate_tag\[RUNNING\];/sram_write_enable <= 1'"'"'b1;/' ;;
    100)
        mutate ulc_fft64.sv 's/output_valid = \(output_index == 6'"'"'d0\)/output_valid = (output_index != 6'"'"'d0)/' ;;
    104)
        mutate ulc_energy.sv 's/\n\s*gated_valid <= 1'"'"'b0;//; s/\n\s*gated_valid <= integrate_valid;//; s/(\n\s*\/\/ gated stream\n)/$1    always_ff \@(posedge clk) gated_valid <= integrate_valid;\n\n/' ;;
    *)
        echo "no edit for mutant $mutant"; exit 4 ;;
esac
diff -u --label rtl --label mutant <(cd rtl && cat $(basename -a $rtl_files)) <(cd "$work/rtl" && cat $(basename -a $rtl_files)) > "$work/mutation.diff" || true

mutated_files=$(for file in $rtl_files; do echo "$work/rtl/$(basename "$file")"; done)

# the mutated copy goes through the flow's own synthesis, and tools/eqcheck.sh proves its
# netlist against the RTL as it stands, with the same job as the flow's netlists
export TOP=topsail_ulc TAPS=${TAPS:-6} SDC_FILE=constraints/func.sdc
export SRAM_LIB=${SRAM_LIB:-build/kit/lib/macro.lib} SRAM_LEF=${SRAM_LEF:-build/kit/macro.lef}
export SLOW_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export EQCHECK_THREADS=${EQCHECK_THREADS:-4} EQCHECK_WALL_S=${EQCHECK_WALL_S:-900}
[[ -f $SRAM_LIB && -f $SRAM_LEF ]] || { echo "the kit's copy is missing: make kit"; exit 4; }

mkdir -p "$work/synth"
SYNTH_DIR=$work/synth RTL_FILES="$mutated_files" THREADS=$EQCHECK_THREADS \
    gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 4; }

# EQUIV_FROM_RESET=1 names both resets, so that neither design may start in a state that the
# other cannot reach from reset; EQUIV_UNSET sets how registers without a reset may start
if [[ ${EQUIV_FROM_RESET:-0} == 0 ]]; then
    SYNTH_DIR=$work/synth RTL_FILES="$rtl_files" bash tools/eqcheck.sh "$work/synth/$TOP.v" "$work/equivalence"
    exit
fi

proof=$work/equivalence
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")
mkdir -p "$proof/in"
gatesyn ref --top $TOP -G "TAPS=$TAPS" --lib "$slow_lib" --lib "$sram_lib" \
    --remove-port scan_out --findings "$proof/in/findings.txt" -o "$proof/in/reference.v" $rtl_files
perl -0pe '
    s{(module\s+'"$TOP"'\s*\()(.*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3); $ports =~ s/\s*\bscan_out\b\s*,?//; $ports =~ s/,\s*$//; "$head$ports$tail" }se;
    s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
' "$work/synth/$TOP.v" > "$proof/in/netlist.v"

cat > "$proof/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow_lib', '$sram_lib']
mode: reset
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
unset_registers: ${EQUIV_UNSET:-fixed}
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$work/synth/stages', '$work/synth/hints']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $EQCHECK_WALL_S
threads: $EQCHECK_THREADS
EOF

# only 0 is a proof; 2 (no answer) fails like 1
cd "$proof"
eqcheck --config job.yaml
