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
file delete -force $reports_dir/congestion.rpt $reports_dir/congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt -verbose

# Timing on the global routes. Buffering for slew here put 1,319 buffers into the crowded
# channels and doubled the overflow, so only setup and hold are repaired.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

# Overflow of the route after repair, which detailed routing starts from, and of the first
# route, summed over the congestion reports' gcells. The router writes no report when nothing
# overflows.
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
set first_overflow [report_overflow $reports_dir/congestion.rpt]
set repair_overflow [report_overflow $reports_dir/congestion_repair.rpt]

# The incremental route after repair leaves every net that repair did not touch where it was,
# and twice left one track over at an east column mouth whose first route had none. The whole
# route is then done again, with repair's cells in place.
set incremental_overflow $repair_overflow
if {$repair_overflow > 0} {
    file delete -force $reports_dir/congestion_repair.rpt
    global_route -allow_congestion -congestion_report_file $reports_dir/congestion_repair.rpt
    set repair_overflow [report_overflow $reports_dir/congestion_repair.rpt]
}
set report [open $reports_dir/global_route_overflow.rpt w]
puts $report "overflow $repair_overflow first $first_overflow after_repair $repair_overflow incremental $incremental_overflow"
close $report

# antennas
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_antennas -report_file $reports_dir/antenna_global.rpt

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
