source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 7_cts $repair(corners)
read_shift_mode $repair(corners)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# SRAM pins on reserved strips
source [file join [file dirname [info script]] sram_pin_access.tcl]

# trunk nets on their own layers, where the router can hold single nets
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

# global route
set_global_routing_layer_adjustment $place(signal_layers) $route(layer_adjustment)
file delete -force $reports_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt -verbose

# No timing repair on the global routes. Its hold buffers and moved cells left one or two tracks
# of overflow at the east column's inner channel mouths after a first route with none, and the
# route ECO repairs setup and hold on the extracted wires.

# Overflow of the route, which detailed routing starts from, summed over the congestion
# report's gcells. The router writes no report when nothing overflows.
proc report_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set source [open $file]
    set text [read $source]
    close $source
    set total 0
    set entries 0
    foreach {- count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr total $count
        incr entries
    }
    if {$entries != [regexp -all {violation type:} $text]} {
        fail "$file has entries without a congestion figure"
    }
    return $total
}
set overflow [report_overflow $reports_dir/congestion.rpt]
set report [open $reports_dir/global_route_overflow.rpt w]
puts $report "overflow $overflow tracks after the global route"
close $report

# antennas
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_antennas -report_file $reports_dir/antenna_global.rpt

# The trunk pins' access is drawn once the routes are in. The global router gives no guides to a
# net that has wiring already, and would then leave the trunk's tracks to other nets.
source [file join [file dirname [info script]] trunk_pin_access.tcl]

estimate_parasitics -global_routing
set report [open $reports_dir/global_route.rpt w]
puts $report "corners $repair(corners), propagated clocks, global route parasitics"
close $report
report_scenes $reports_dir/global_route.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/global_route_limits.rpt

write_guides $results_dir/8_global_route.guide
source [file join [file dirname [info script]] channel_mouths.tcl]
write_stage 8_global_route
