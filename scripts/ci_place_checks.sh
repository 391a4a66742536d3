#!/usr/bin/env bash
# the placed design has no unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no unconnected supply; run by make place-checks, which sets the variables used here
set -euo pipefail
: "${PNR_RUN:?}" "${PNR_LOG_FAULTS:?}" "${PLACE_DEF:?}" "${SLOW_LIB:?}" "${SRAM_LIB:?}" "${SRAM_LEF:?}"
out=build/ci/place_checks
mkdir -p "$out"
status=0

# faults that the flow's own logs report
if grep -HnE "$PNR_LOG_FAULTS" "$FLOW_DIR"/*.log > "$out/log_faults.txt"; then
    echo "the flow's logs report faults:"
    head -40 "$out/log_faults.txt"
    status=1
fi

cat > "$out/check.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $SRAM_LEF
read_liberty $SLOW_LIB
read_liberty $SRAM_LIB
read_def $PLACE_DEF
set faults 0

# constraints
set ::clock_tree_built 0
read_sdc $SDC_FILE
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -generated_clocks -loops > $out/check_setup.txt
if {[file size $out/check_setup.txt] > 0} {
    puts "check_setup finds gaps in the constraints:"
    puts [read [open $out/check_setup.txt]]
    incr faults
}
# the asynchronous resets have a set_max_delay in place of an input delay
check_setup -verbose -no_input_delay > $out/input_delay.txt
set missing {}
foreach line [split [read [open $out/input_delay.txt]] "\n"] {
    if {[regexp {^  (\S+)$} \$line -> port] && \$port ni {rst_n presetn}} {
        lappend missing \$port
    }
}
if {[llength \$missing]} {
    puts "inputs without an input delay: \$missing"
    incr faults
}

# macros inside the core, placed, and apart
set block [ord::get_db_block]
set core [\$block getCoreArea]
set macros {}
foreach instance [\$block getInsts] {
    if {![[\$instance getMaster] isBlock]} { continue }
    set box [\$instance getBBox]
    if {[\$instance getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "macro [\$instance getName] is not placed"
        incr faults
    }
    if {[\$box xMin] < [\$core xMin] || [\$box yMin] < [\$core yMin] || [\$box xMax] > [\$core xMax] || [\$box yMax] > [\$core yMax]} {
        puts "macro [\$instance getName] lies outside the core"
        incr faults
    }
    foreach other \$macros {
        set second [\$other getBBox]
        if {[\$box xMin] < [\$second xMax] && [\$second xMin] < [\$box xMax] && [\$box yMin] < [\$second yMax] && [\$second yMin] < [\$box yMax]} {
            puts "macros [\$instance getName] and [\$other getName] overlap"
            incr faults
        }
    }
    lappend macros \$instance
}
puts "[llength \$macros] macros checked"

# supplies
set open_supplies 0
foreach instance [\$block getInsts] {
    foreach terminal [\$instance getITerms] {
        if {[[\$terminal getMTerm] getSigType] in {POWER GROUND} && [\$terminal getNet] eq "NULL"} {
            if {\$open_supplies < 10} { puts "unconnected supply pin [\$instance getName]/[[\$terminal getMTerm] getName]" }
            incr open_supplies
        }
    }
}
if {\$open_supplies} {
    puts "\$open_supplies supply pins are unconnected"
    incr faults
}
foreach net [\$block getNets] {
    if {[\$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [\$net getName]} message]} {
        puts "supply net [\$net getName]: \$message"
        incr faults
    }
}

puts "placed-design faults: \$faults"
exit [expr {\$faults > 0}]
TCL

$PNR_RUN -log "$out/check.log" "$out/check.tcl" || status=1
if grep -HnE "$PNR_LOG_FAULTS" "$out/check.log" > "$out/check_faults.txt"; then
    echo "the check's log reports faults:"
    head -40 "$out/check_faults.txt"
    status=1
fi

# no reset or scan-enable sink deeper than the specification's levels
CHECK_DB="$PLACE_DEF" $PNR_RUN -log "$out/reset_trees.log" scripts/check_reset_trees.tcl || status=1
exit $status
