#!/usr/bin/env bash
# eqcheck of a netlist against the RTL, in functional mode
# usage: tools/eqcheck.sh NETLIST OUT_DIR
# environment: TOP, TAPS, RTL_FILES, SLOW_LIB, SRAM_LIB, SYNTH_DIR (its stages and hints guide the search)
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$2")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")
stages=$(realpath "$SYNTH_DIR/stages")
hints=$(realpath "$SYNTH_DIR/hints")

# scan outputs are rewired by the chains, so they come off both sides
gatesyn ref --top "$TOP" -G "TAPS=$TAPS" --lib "$slow_lib" --lib "$sram_lib" \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" $RTL_FILES

perl -0pe '
    s{(module\s+'"$TOP"'\s*\()(.*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3); $ports =~ s/\s*\bscan_out\b\s*,?//; $ports =~ s/,\s*$//; "$head$ports$tail" }se;
    s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
' "$netlist" > "$work/in/netlist.v"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages', '$hints']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQCHECK_WALL_S:-1200}
threads: ${EQCHECK_THREADS:-8}
EOF

# only 0 is a proof; 2 (no answer) fails like 1
cd "$work"
eqcheck --config job.yaml
