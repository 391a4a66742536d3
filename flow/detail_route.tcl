source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 8_global_route $repair(corners)
set block [ord::get_db_block]

# Detailed routing starts only from a global route without overflow, unless a trial named in
# ROUTE_TRIAL asks to go on.
set source [open $reports_dir/global_route_overflow.rpt]
set line [gets $source]
close $source
if {![regexp {^overflow (\d+) } $line -> overflow]} {
    fail "unreadable global route overflow: $line"
}
set trial [expr {[info exists ::env(ROUTE_TRIAL)] ? $::env(ROUTE_TRIAL) : ""}]
if {$overflow > 0 && $trial eq ""} {
    fail "global route left $overflow tracks of overflow; detailed routing starts only from none"
}

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
read_guides $results_dir/8_global_route.guide

# trunk nets on their own layers, where the router can hold single nets
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas that the route left get diodes or bridges, and the router then goes on from where it
# stopped, with its markers too.
set antennas [check_antennas -report_file $reports_dir/antenna_first_route.rpt]
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$route_options
}
check_antennas -report_file $reports_dir/antenna_detail.rpt

set source [open $reports_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set report [open $reports_dir/detail_route.rpt w]
puts $report "violations after routing: $violations"
puts $report "global route overflow at the start: $overflow[expr {$trial eq "" ? "" : ", routed on as trial $trial"}]"
close $report
report_wire_length -summary >> $reports_dir/detail_route.rpt

write_stage 9_detail_route
