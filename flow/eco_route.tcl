source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] held_wiring.tcl]

# The nets whose pins changed lose their wires and are routed again by an incremental route of
# the routed database. The trunk nets' wiring and that of the nets on SRAM pins, drawn pin access
# included, is held as special wiring meanwhile, since the router moves routed wires of other nets
# where it needs the room.
# With every other net held too, the changed nets could not be routed around the crossbar's
# wiring east of the east column: thousands of markers were left.
# router starts with another seed while markers remain
set eco_route(starts) 3
# base nets at least this long, in um, keep their wiring; on the release 1.5 block, at 400 um the
# held nets filled the south inner channel's east mouth, where the ECO's nets from the sectors to
# the register file cross, and the route left 171 markers, at 800 um 67
set eco_route(held_length) 800

set ::clock_tree_built 1
read_stage e2_place $repair(corners)
set block [ord::get_db_block]

set touched [dict create]
foreach file {e1_nets.txt e2_nets.txt} {
    set source [open $results_dir/$file]
    foreach name [split [read $source] \n] {
        if {$name ne ""} {
            dict set touched $name 1
        }
    }
    close $source
}

# Trunk nets and the nets on SRAM pins keep their drawn pin access, so none may be among the
# changed nets, and their wiring is held while the changed nets route.
source $results_dir/trunk_nets.tcl
set kept $trunk_nets
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[is_macro [$iterm getInst]] && [$net getSigType] ni {POWER GROUND}} {
            lappend kept [$net getName]
            break
        }
    }
}
# Long nets of the base layout are held too: the router's detours around new cells took two nets
# across the east column, already driven by the largest inverters, over the slew limit. A long net
# with met1 or met2 over a new cell is left free, since it would shut in the cell's pins.
set bin [dbu 10]
set cell_bins [dict create]
set source [open $results_dir/e2_cells.txt]
foreach name [split [read $source] \n] {
    if {$name eq ""} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend cell_bins "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $source
proc over_new_cell {x0 y0 x1 y1} {
    global cell_bins bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $cell_bins "$bx,$by"]} {
                continue
            }
            foreach box [dict get $cell_bins "$bx,$by"] {
                lassign $box cx0 cy0 cx1 cy1
                if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                    return 1
                }
            }
        }
    }
    return 0
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}
            || [$wire getLength] < [dbu $eco_route(held_length)]} {
        continue
    }
    set free 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {met1 met2} && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set free 1
            break
        }
    }
    if {!$free} {
        lappend kept [$net getName]
    }
}
set kept [lsort -unique $kept]
foreach name $kept {
    if {[dict exists $touched $name]} {
        fail "$name has changed pins; its drawn access would be lost"
    }
}

# wiring faults before the route, which the route may not add to
if {[info commands hook_check_wiring] ne ""} {
    set faults_before [hook_check_wiring]
}

# each net's wiring before the route, to count the nets that the route changed
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [wiring_signature $net]
    }
}

# trunk and SRAM pin wiring held
set held [hold_wiring $kept]

# every base cell locked, so that diodes and legalisation move none of them
set new_cells [dict create]
set source [open $results_dir/e2_cells.txt]
foreach name [split [read $source] \n] {
    dict set new_cells $name 1
}
close $source
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# changed nets
pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
set_global_routing_layer_adjustment $place(signal_layers) $route(layer_adjustment)
global_route -start_incremental -allow_congestion
set changed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# The router rests once a start leaves as many markers as the one before, and goes on only with
# another seed.
proc marker_count {file} {
    set source [open $file]
    set count [regexp -all -line {^violation type:} [read $source]]
    close $source
    return $count
}
set starts 1
while {[marker_count $reports_dir/eco_route_drc.rpt] > 0 && $starts < $eco_route(starts)} {
    detailed_route {*}$route_options -or_seed $starts
    incr starts
}
set antennas [check_antennas -report_file $reports_dir/eco_antenna_first.rpt]
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$route_options
}

# held wiring back
release_wiring $held
check_antennas -report_file $reports_dir/eco_antenna.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

if {[info commands hook_route_markers] ne ""} {
    hook_route_markers $reports_dir/eco_route_markers.rpt
} else {
    file copy -force $reports_dir/eco_route_drc.rpt $reports_dir/eco_route_markers.rpt
}
set source [open $reports_dir/eco_route_markers.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source

set rerouted 0
set moved_aside 0
dict for {name shapes} $before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wiring_signature $net] ne $shapes} {
        incr rerouted
        if {![dict exists $touched $name]} {
            incr moved_aside
        }
    }
}
set opens "not checked"
if {[info commands hook_check_wiring] ne ""} {
    set opens [hook_check_wiring]
    if {$opens > $faults_before} {
        fail "the route left $opens wiring faults, against $faults_before before it"
    }
    set opens "$opens, as before the route (the drawn SRAM pin pads end in dead ends)"
}
set report [open $reports_dir/eco_route.rpt w]
puts $report "nets with changed pins: $changed"
puts $report "nets held with the trunk, SRAM pin and long wiring: [dict size $held]"
puts $report "wiring faults (opens, dead ends) after the route: $opens"
puts $report "nets whose wiring changed: $rerouted, of which $moved_aside without a changed pin"
puts $report "router starts: $starts"
puts $report "antenna nets after the first route: $antennas"
puts $report "markers of the whole layout after routing: $violations"
close $report

write_stage e3_route
