# The clock leaves' edge at tt against their load, as sign-off extracts them, fitted on a line for
# each driver master: the estimate that the ECO's placement uses (eco(clock_leaf_fit) and
# eco(clock_wire_cap) in flow/eco_place.tcl).
#
# Environment: LEAF_FIT_DEF (a routed layout's DEF), LEAF_FIT_SPEF (sign-off's tt parasitics of
# that layout), LEAF_FIT_SDC (the functional constraints), KIT_DIR. For every net that a
# clkbuf_leaf_* cell or an ECO leaf drives, it prints the driver's master, the sinks, the
# rectilinear spanning tree of the pins, wire and pin capacitance, and the edge at the driver's
# output; then per master the least-squares line (intercept in ps, slope in ps per fF), its
# largest residue, and the wire capacitance per micron of the spanning tree. A net without
# parasitics or no leaf at all stops the script; a master with fewer than three leaves gets no line.

source [file join [file dirname [info script]] tt_views.tcl]
require_environment {LEAF_FIT_DEF LEAF_FIT_SPEF LEAF_FIT_SDC KIT_DIR}
set kit_dir $::env(KIT_DIR)
read_tt_views $kit_dir
read_def $::env(LEAF_FIT_DEF)
set ::clock_tree_built 1
read_sdc $::env(LEAF_FIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_FIT_SPEF)
set block [ord::get_db_block]

# length of the rectilinear minimum spanning tree of a list of points, in microns
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set distance [lrepeat $count 1e18]
    set joined [dict create 0 1]
    set current 0
    set total 0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $current] cx cy
        set best -1
        set best_distance 1e18
        for {set i 0} {$i < $count} {incr i} {
            if {[dict exists $joined $i]} {
                continue
            }
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$d < [lindex $distance $i]} {
                lset distance $i $d
            }
            if {[lindex $distance $i] < $best_distance} {
                set best_distance [lindex $distance $i]
                set best $i
            }
        }
        dict set joined $best 1
        set total [expr {$total + $best_distance}]
        set current $best
    }
    return [expr {$total / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set samples [dict create]
set per_um {}
set per_routed_um {}
foreach net [$block getNets] {
    set driver ""
    set points {}
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } else {
            incr sinks
        }
    }
    if {$driver eq "" || !([string match clkbuf_leaf_* [$driver getName]] || [string match *eco1_leaf* [$driver getName]])} {
        continue
    }
    set sta_net [get_nets [$net getName]]
    set wire [get_property $sta_net wire_capacitance]
    set pins [get_property $sta_net pin_capacitance]
    if {$wire <= 0} {
        puts stderr "ERROR: [$net getName] has no wire capacitance"
        exit 1
    }
    set output [get_pins [$driver getName]/X]
    set edge [expr {[get_property $output slew_max] * 1e3}]
    set load [expr {($wire + $pins) * 1e3}]
    set length [spanning_length $points]
    set routed 0.0
    if {[$net getWire] ne "NULL"} {
        set routed [expr {[[$net getWire] getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    }
    if {$routed > 0} {
        lappend per_routed_um [expr {$wire * 1e3 / $routed}]
    }
    set master [[$driver getMaster] getName]
    dict lappend samples $master [list $load $edge [$net getName]]
    if {$length > 0} {
        lappend per_um [expr {$wire * 1e3 / $length}]
    }
    puts [format "leaf %-44s %-28s sinks %3d tree %7.1f um routed %7.1f um wire %6.2f fF pins %6.2f fF edge %6.1f ps" \
        [$net getName] $master $sinks $length $routed [expr {$wire * 1e3}] [expr {$pins * 1e3}] $edge]
}
if {[dict size $samples] == 0} {
    puts stderr "ERROR: no clock leaf found"
    exit 1
}
dict for {master points} $samples {
    set n [llength $points]
    if {$n < 3} {
        puts [format "fit %-28s leaves %4d, too few for a line: no estimate for this master" $master $n]
        continue
    }
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    set most 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
        set most [expr {max($most, $x)}]
    }
    set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    set intercept [expr {($sy - $slope * $sx) / $n}]
    set residue 0.0
    foreach point $points {
        lassign $point x y
        set residue [expr {max($residue, abs($y - ($intercept + $slope * $x)))}]
    }
    puts [format "fit %-28s leaves %4d intercept %5.1f ps slope %5.2f ps/fF largest residue %4.1f ps largest load %5.1f fF" \
        $master $n $intercept $slope $residue $most]
}
set per_um [lsort -real $per_um]
set count [llength $per_um]
puts [format "wire per um of spanning tree: min %.3f median %.3f max %.3f fF over %d leaves" \
    [lindex $per_um 0] [lindex $per_um [expr {$count / 2}]] [lindex $per_um end] $count]
set per_routed_um [lsort -real $per_routed_um]
set count [llength $per_routed_um]
if {$count > 0} {
    puts [format "wire per um of routed wire: min %.3f median %.3f max %.3f fF over %d leaves" \
        [lindex $per_routed_um 0] [lindex $per_routed_um [expr {$count / 2}]] [lindex $per_routed_um end] $count]
}
