# Trial on the routed database: the clk trunk routed again without its double-width rule, to see
# whether the met2 jogs beside the trunk buffers' pins come from the wide wires' via landings, and
# with TRIAL_VIA_IN_PIN set, with the access vias up to met2 kept inside the pins as well.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(TRIAL_SOURCE)
read_constraints
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

remove_fillers
global_route -start_incremental
foreach name $trunk_nets {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/trial_trunk_congestion.rpt
lassign [split $place(signal_layers) -] bottom top
set options {}
if {[info exists ::env(TRIAL_VIA_IN_PIN)]} {
    set options [list -via_in_pin_bottom_layer li1 -via_in_pin_top_layer met2]
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$options \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/trial_trunk_drc.rpt -verbose 1

set source [open $reports_dir/trial_trunk_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
puts "trial: [llength $trunk_nets] trunk nets routed again without their rule, $violations router markers"
write_db $results_dir/trial_trunk_access.odb
