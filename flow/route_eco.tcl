source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 9_detail_route $repair(corners)
set block [ord::get_db_block]

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

# parasitics of the routed wires, as the final stage extracts them
foreach {cut ohms} $kit(cut_resistance) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/$kit(extraction_rules) -allow_connection_faults
write_spef $results_dir/9_route_eco_before.spef
read_spef $results_dir/9_route_eco_before.spef

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getMaster]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Slew and capacitance misses left on the routed wires are repaired once. Buffering them at
# global route had crowded the channels, and on the routed wires only the nets that miss are
# touched.
set before [net_state]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
global_route -start_incremental
repair_design
detailed_placement
set after [net_state]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/route_eco_congestion.rpt
estimate_parasitics -global_routing
set slew_after [sta::max_slew_violation_count]

# antennas on the new routes, then the router goes on from the wires that stand
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports_dir/route_eco_antenna_first.rpt]
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$route_options
}
check_antennas -report_file $reports_dir/route_eco_antenna.rpt

set source [open $reports_dir/route_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set report [open $reports_dir/route_eco.rpt w]
puts $report "misses on the extracted routes before the repair: slew $slew_before, capacitance $capacitance_before"
puts $report "misses on the new global routes: slew $slew_after"
puts $report "nets rerouted after the repair: $changed"
puts $report "router markers after routing: $violations"
close $report
puts [exec cat $reports_dir/route_eco.rpt]

write_stage 9_route_eco
