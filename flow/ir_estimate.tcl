source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]

# the specification's load: every SRAM at its planned power, the logic at a flat activity
set_power_activity -global -activity $ir(activity)
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(macro_mw) * 1e-3}]
    }
}
estimate_parasitics -placement

# worst drop over the pins of a net, from the solver's voltage file
proc worst_drop {net file} {
    global kit ir
    set supply [expr {$net eq $kit(ground_net) ? 0.0 : $ir(supply)}]
    set worst 0.0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            continue
        }
        set worst [expr {max($worst, abs($voltage - $supply))}]
    }
    close $handle
    return $worst
}

# Sign-off feeds the grid over its block pins, which are the met5 straps. A parent that reaches
# them only at the block's west and east edges is the harder case.
set report [open $reports_dir/ir_estimate.rpt w]
puts $report "static drop at $kit(corner), activity $ir(activity), $ir(macro_mw) mW a macro"
set die [$block getDieArea]
foreach net [list $kit(power_net) $kit(ground_net)] {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq $kit(ground_net) ? 0.0 : $ir(supply)}]
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports_dir/ir_${net}_straps.csv
    set straps [worst_drop $net $reports_dir/ir_${net}_straps.csv]

    set sources [open $reports_dir/ir_${net}_edges.vsrc w]
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                foreach x [list [microns [$box xMin]] [microns [$box xMax]]] {
                    puts $sources "[format %.2f $x], [format %.2f $y], 1.6, [expr {$net eq $kit(ground_net) ? 0.0 : $ir(supply)}]"
                }
            }
        }
    }
    close $sources
    analyze_power_grid -net $net -vsrc $reports_dir/ir_${net}_edges.vsrc -voltage_file $reports_dir/ir_${net}_edges.csv
    set edges [worst_drop $net $reports_dir/ir_${net}_edges.csv]
    puts $report [format "%-4s fed on every strap %.1f mV (%.2f %%), fed at the west and east edges %.1f mV (%.2f %%)" \
        $net [expr {1e3 * $straps}] [expr {100 * $straps / $ir(supply)}] [expr {1e3 * $edges}] [expr {100 * $edges / $ir(supply)}]]
}
close $report
puts [exec cat $reports_dir/ir_estimate.rpt]
