source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 8_global_route $repair(corners)
set block [ord::get_db_block]

# Detailed routing starts only from a global route within route(overflow_limit) tracks of
# overflow, unless a trial named in ROUTE_TRIAL asks to go on. Its markers are counted below and
# by the route ECO.
set source [open $reports_dir/global_route_overflow.rpt]
set line [gets $source]
close $source
if {![regexp {^overflow (\d+) } $line -> overflow]} {
    fail "unreadable global route overflow: $line"
}
set trial [expr {[info exists ::env(ROUTE_TRIAL)] ? $::env(ROUTE_TRIAL) : ""}]
if {$overflow > $route(overflow_limit) && $trial eq ""} {
    fail "global route left $overflow tracks of overflow; detailed routing starts only from $route(overflow_limit) or fewer"
}

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
read_guides $results_dir/8_global_route.guide

# trunk nets on their own layers, where the router can hold single nets
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

# trunk nets alone
# Every other net is set aside as special while the trunk nets are routed on their own layers,
# so that they take their tracks on an empty layout and reach the drawn pads from above.
set tech [ord::get_db_tech]
set trunk [dict create]
foreach name $trunk_nets {
    dict set trunk $name [$block findNet $name]
}
set aside {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
        continue
    }
    $net setSpecial
    lappend aside $net
}

# On an empty layout the router took the first met3 track at the south edge for the clk and pclk
# port nets, whose double width left them 0.04 um from the edge. The trunk therefore keeps off a
# band one spacing wide along the edges across its layers.
set die [$block getDieArea]
set bands {}
foreach name $rule(clock_trunk_layers) {
    set layer [$tech findLayer $name]
    set band [$layer getSpacing]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend bands [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]
        lappend bands [odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
    } else {
        lappend bands [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]]
        lappend bands [odb::dbObstruction_create $block $layer [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]
    }
}

lassign $rule(clock_trunk_layers) trunk_bottom trunk_top
detailed_route -bottom_routing_layer $trunk_bottom -top_routing_layer $trunk_top -droute_end_iter $route(detail_iterations) \
    -output_drc $reports_dir/trunk_route_drc.rpt -verbose 1
foreach obstruction $bands {
    odb::dbObstruction_destroy $obstruction
}
foreach net $aside {
    $net clearSpecial
}
set source [open $reports_dir/trunk_route_drc.rpt]
set trunk_violations [regexp -all -line {^violation type:} [read $source]]
close $source

# jogs below the trunk's layers onto drawn stacks, redrawn on the pad layer
source [file join [file dirname [info script]] trunk_jogs.tcl]
# (a jog of up to 1 um: the one seen was 0.45 um)
set jogs [redraw_trunk_jogs $trunk_nets $trunk_bottom [dbu 1.0]]
foreach jog $jogs {
    puts "detail route: jog of [lindex $jog 0] from ([join [lmap v [lindex $jog 1] {microns $v}] { }]) to ([join [lmap v [lindex $jog 2] {microns $v}] { }]) redrawn on $trunk_bottom"
}

# The trunk's wiring is held as special wiring while the other nets are routed, since the router
# moves routed wires to make way for others.
set held [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            # a via that the router generated is a block via, with no tech via
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {$via eq "NULL"} {
                fail "a via of trunk net $name at ([join [$shape getViaXY] {, }]) has neither a tech nor a block via"
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set held $name $wire
}

# the trunk route's layers stay set in the design
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/signal_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas that the route left get diodes or bridges, and the router then goes on from where it
# stopped, with its markers too.
set antennas [check_antennas -report_file $reports_dir/antenna_first_route.rpt]
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$route_options
}

# trunk wiring back
dict for {name wire} $held {
    set net [dict get $trunk $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $reports_dir/antenna_detail.rpt

# markers of the whole layout, trunk and signals together, or else of the two routes
if {[info commands hook_route_markers] ne ""} {
    hook_route_markers $reports_dir/detail_route_drc.rpt
} else {
    set target [open $reports_dir/detail_route_drc.rpt w]
    foreach name {trunk_route_drc signal_route_drc} {
        set source [open $reports_dir/$name.rpt]
        puts -nonewline $target [read $source]
        close $source
    }
    close $target
}
set source [open $reports_dir/detail_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set report [open $reports_dir/detail_route.rpt w]
puts $report "violations after routing: $violations"
puts $report "trunk nets routed first: [dict size $held] of [llength $trunk_nets], $trunk_violations violations after their own route, [llength $jogs] jogs onto drawn stacks redrawn on $trunk_bottom"
puts $report "global route overflow at the start: $overflow[expr {$trial eq "" ? "" : ", routed on as trial $trial"}]"
close $report
report_wire_length -summary >> $reports_dir/detail_route.rpt

write_stage 9_detail_route
