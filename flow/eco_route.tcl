source [file join [file dirname [info script]] common.tcl]

# Only the nets whose pins changed are routed. Every other net's wiring, the trunk's drawn stacks
# included, is held as special wiring meanwhile, since the router moves routed wires of other
# nets to make way, and is put back unchanged afterwards.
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

# trunk nets keep their drawn pin access, so none may be among the changed nets
source $results_dir/trunk_nets.tcl
foreach name $trunk_nets {
    if {[dict exists $touched $name]} {
        fail "trunk net $name has changed pins; its drawn access would be lost"
    }
}

# Wires of other nets that pass over a new cell's pins on met1 or met2, or that drop a via onto
# met1 there, leave the pins no access, so those nets are routed again too.
set tech [ord::get_db_tech]
set bin [dbu 10]
set release_margin [expr {[info exists ::env(ECO_RELEASE_MARGIN)] ? $::env(ECO_RELEASE_MARGIN) : 0}]
set cell_bins [dict create]
set source [open $results_dir/e2_cells.txt]
foreach name [split [read $source] \n] {
    if {$name eq ""} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    set grow [dbu $release_margin]
    set x0 [expr {[$box xMin] - $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend cell_bins "$bx,$by" [list $x0 $y0 $x1 $y1]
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
set access_layers [expr {[info exists ::env(ECO_RELEASE_LAYERS)] ? $::env(ECO_RELEASE_LAYERS) : {met1 met2}}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set for_access 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $access_layers && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            dict set touched [$net getName] 1
            incr for_access
            break
        }
    }
}

set routed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "changed net $name has fewer than two pins"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend routed $net
}

# The global router counts detailed wiring as blockage, so the other nets' wiring is taken off
# while every net is routed globally, as in the first global route; the changed nets' guides then
# meet the others' demand.
set detached [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            # a via that the router generated is a block via, with no tech via
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    $wire detach
    dict set detached [$net getName] [list $net $wire $shapes]
}

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}
set_global_routing_layer_adjustment $place(signal_layers) $route(layer_adjustment)
file delete -force $reports_dir/eco_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports_dir/eco_congestion.rpt -verbose
set overflow 0
if {[file exists $reports_dir/eco_congestion.rpt]} {
    set source [open $reports_dir/eco_congestion.rpt]
    foreach {- count} [regexp -all -inline {congestion:(\d+)} [read $source]] {
        incr overflow $count
    }
    close $source
}
set trial [expr {[info exists ::env(ROUTE_TRIAL)] ? $::env(ROUTE_TRIAL) : ""}]
if {$overflow > 0 && $trial eq ""} {
    fail "the global route left $overflow tracks of overflow"
}

# the other nets' wiring held as special wiring while the changed nets are routed
set held $detached
dict for {name item} $held {
    lassign $item net wire shapes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $item 1 end] NONE
        }
    }
    $net setSpecial
}

lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $reports_dir/eco_antenna_first.rpt]
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$route_options
}

# held wiring back, each net as it was
dict for {name item} $held {
    lassign $item net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $reports_dir/eco_antenna.rpt

if {[info commands hook_route_markers] ne ""} {
    hook_route_markers $reports_dir/eco_route_markers.rpt
} else {
    file copy -force $reports_dir/eco_route_drc.rpt $reports_dir/eco_route_markers.rpt
}
set source [open $reports_dir/eco_route_markers.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source

set report [open $reports_dir/eco_route.rpt w]
puts $report "nets routed: [llength $routed], of which $for_access only for access to new cells' pins"
puts $report "nets held: [dict size $held]"
puts $report "global route overflow: $overflow"
puts $report "antenna nets after the first route: $antennas"
puts $report "markers of the whole layout after routing: $violations"
close $report

write_stage e3_route
