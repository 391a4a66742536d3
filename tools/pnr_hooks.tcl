# laypnr's own commands behind the flow's hooks; a tool without them leaves the hooks undefined

# set_routing_layers -clock holds no net that leads on to registers, so the trunk nets get
# their layers one by one
proc hook_hold_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}

# A round of the route ECO runs as a trial, so that a round that does not lower the misses is
# taken back with its wires and parasitics.
proc hook_begin_round {} {
    begin_trial
}

proc hook_end_round {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# repair_routed_timing extracts, repairs, routes the changed nets and cures their antennas in
# rounds of its own, and takes back a round of its own that loses; it puts its repeaters along
# the wires that went round.
proc hook_repair_round {extract_args route_args setup_margin hold_margin} {
    repair_routed_timing -extract_args $extract_args -route_args $route_args \
        -setup_margin $setup_margin -hold_margin $hold_margin
}

# detailed_route -check_only counts the markers of the whole layout as it stands and routes
# nothing, so that wiring set aside during a route is counted once it is back.
proc hook_route_markers {file} {
    detailed_route -check_only -output_drc $file
}

# check_wiring counts opens, dead ends, rings and joints by metal alone
proc hook_check_wiring {} {
    return [check_wiring]
}
