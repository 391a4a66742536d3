source [file join [file dirname [info script]] repeaters.tcl]

set block [ord::get_db_block]

# bands between the macro columns
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]]
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[llength $columns] > 0 && [$box xMin] < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [$box xMax])}]
    } else {
        lappend columns [list [$box xMin] [$box xMax]]
    }
}
set edges [list [$core xMin]]
foreach column $columns {
    lappend edges {*}$column
}
lappend edges [$core xMax]
set band_edges {}
foreach band [dict keys $floorplan(bands)] {x0 x1} $edges {
    lassign [expr {[dict exists $reset_trees(band_clearance) $band] ? [dict get $reset_trees(band_clearance) $band] : {0 0}}] west east
    dict set band_edges $band [list [expr {$x0 + [dbu [expr {$floorplan(halo) + $west}]]}] [expr {$x1 - [dbu [expr {$floorplan(halo) + $east}]]}]]
}

set row_tops [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMax}]]

# the band that feeds the channel sinks of a column, where the settings name one
set column_bands {}
foreach name [dict keys $floorplan(columns)] column $columns {
    if {[dict exists $reset_trees(channel_band) $name]} {
        lappend column_bands [list {*}$column [dict get $reset_trees(channel_band) $name]]
    }
}

# the band that a point belongs to, and its x moved into that band; a point in a column goes to
# the nearer band, so that no tree cell stands in an SRAM channel
proc band_at {x} {
    global band_edges
    set best ""
    dict for {band span} $band_edges {
        lassign $span x0 x1
        set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        if {$best eq "" || $d < $distance} {
            set best $band
            set distance $d
        }
    }
    return $best
}

# the near edge of the first band beyond x, going east for a step of 1 and west for -1
proc next_edge {x step} {
    global band_edges
    set best ""
    dict for {band span} $band_edges {
        lassign $span x0 x1
        set edge [expr {$step > 0 ? $x0 : $x1}]
        if {($edge - $x) * $step > 0 && ($best eq "" || abs($edge - $x) < abs($best - $x))} {
            set best $edge
        }
    }
    return $best
}

proc into_band {band x} {
    global band_edges
    lassign [dict get $band_edges $band] x0 x1
    return [expr {min(max($x, $x0), $x1)}]
}

proc pin_load {iterm} {
    set pins [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pins] == 0} {
        fail "no Liberty pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property [lindex $pins 0] capacitance]
}

proc output_of {inst} {
    return [lindex [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
}

proc driver_of {net} {
    return [lindex [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
}

proc is_inverter {inst} {
    set name [[$inst getMaster] getName]
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        fail "no Liberty cell for $name of [$inst getName]"
    }
    set cell [lindex $cells 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        fail "$name of [$inst getName] has one input and one output but is neither a buffer nor an inverter"
    }
    return [get_property $cell is_inverter]
}

# ODB refuses to connect or disconnect a pin of a dont_touch cell, so a kept cell's pin is moved
# with the cell's flag lifted for the move.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} {
        $inst setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    if {$kept} {
        $inst setDoNotTouch 1
    }
}

# Buffers and inverters that synthesis or earlier steps put on a net are taken out. Loads behind
# an even number of inverters join the net, and those behind an odd number hang from one
# inverter of reset_trees(inverter) beside the net's driver, which repair may size and buffer.
# A dont_touch repeater (an SRAM interface driver), or one that drives a dont_touch net, stays in
# place as a load with all behind it, and the walk stops at it. A kept cell's input leaves the
# net that is taken out before that net goes, which ODB would not allow.
proc collapse {net} {
    global block reset_trees untouched
    set pending [list $net 0]
    set cells {}
    set loads {0 {} 1 {}}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current parity]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_buffer [$inst getMaster]]} {
                dict lappend loads $parity $iterm
                continue
            }
            set below [[output_of $inst] getNet]
            if {[$inst isDoNotTouch] || ($below ne "NULL" && [$below isDoNotTouch])} {
                if {$current ne $net} {
                    move_pin $iterm $net
                }
                dict lappend loads $parity $iterm
                incr untouched
                continue
            }
            lappend cells $inst
            if {$below eq "NULL"} {
                continue
            }
            if {[llength [$below getBTerms]] > 0} {
                fail "a repeater on [$net getName] drives a port"
            }
            lappend pending $below [expr {$parity ^ [is_inverter $inst]}]
        }
    }
    foreach inst $cells {
        set below [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$below ne "NULL"} {
            odb::dbNet_destroy $below
        }
    }
    foreach iterm [dict get $loads 0] {
        if {[$iterm getNet] ne $net} {
            move_pin $iterm $net
        }
    }
    set inverted [dict get $loads 1]
    if {[llength $inverted] > 0} {
        set driver [driver_of $net]
        set name [$net getName]_inverted
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $reset_trees(inverter)] [$net getName]_inverter]
        lassign [[$driver getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set below [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $below
        foreach iterm $inverted {
            move_pin $iterm $below
        }
    }
    return [llength $cells]
}

# the reset multiplexer behind a synchronizer: the cell whose A1 the port reaches, with the
# synchronizer's last stage on its A0
proc reset_mux {port} {
    global block
    set mux [reset_mux_behind [[$block findBTerm $port] getNet]]
    if {$mux eq ""} {
        fail "no reset multiplexer behind $port"
    }
    set last [[driver_of [[$mux findITerm A0] getNet]] getInst]
    while {[is_buffer [$last getMaster]]} {
        set last [[driver_of [[lindex [lmap item [$last getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}] 0] getNet]] getInst]
    }
    collapse [[output_of $last] getNet]
    return [list $mux $last]
}

set leaf_master [[ord::get_db] findMaster $reset_trees(leaf_buffer)]
set buffer_master [[ord::get_db] findMaster $reset_trees(buffer)]
set probe [odb::dbInst_create $block $leaf_master reset_tree_probe]
set leaf_input [pin_load [$probe findITerm A]]
odb::dbInst_destroy $probe
set probe [odb::dbInst_create $block $buffer_master reset_tree_probe]
set buffer_input [pin_load [$probe findITerm A]]
odb::dbInst_destroy $probe

proc new_buffer {master name x y input} {
    global block kept
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend kept $inst
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set net [odb::dbNet_create $block ${name}_output]
    [$inst findITerm X] connect $net
    lappend kept $net
    return $net
}

# Load of a group of nodes {iterm x y load}: the pins, and a wire of the half perimeter or, for
# many points, the usual Steiner estimate of 0.75 sqrt(n A), whichever is longer.
proc group_load {nodes} {
    global reset_trees
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wire [expr {max($width + $height, 0.75 * sqrt([llength $nodes] * $width * $height))}]
    set load [expr {$wire * $reset_trees(wire_cap)}]
    foreach node $nodes {
        set load [expr {$load + [lindex $node 3]}]
    }
    return $load
}

# nodes split at the median of the longer side until each group fits the driver's load
proc split_nodes {nodes limit} {
    if {[llength $nodes] <= 1 || [group_load $nodes] <= $limit} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_nodes [lrange $sorted $half end] $limit]]
}

proc centre {nodes} {
    set sx 0
    set sy 0
    foreach node $nodes {
        incr sx [lindex $node 1]
        incr sy [lindex $node 2]
    }
    return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Sinks in a column's channel rows form leaves of their own, one channel and side at a time, so
# that each leaf net enters a channel once. A leaf that mixed them with the band's sinks took a
# second track through the east column's inner channel mouths, which have none to spare.
proc in_column {x} {
    global macros floorplan
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x >= [$box xMin] - [dbu $floorplan(halo)] && $x <= [$box xMax] + [dbu $floorplan(halo)]} {
            return 1
        }
    }
    return 0
}

proc split_by_channel {band nodes limit} {
    global row_tops band_edges
    lassign [dict get $band_edges $band] x0 x1
    set parts [dict create]
    foreach node $nodes {
        lassign $node - x y
        set key band
        if {[in_column $x]} {
            set key [expr {$x < $x0 ? "west" : "east"}]
            foreach top $row_tops {
                if {$top <= $y} {
                    append key +
                }
            }
        }
        dict lappend parts $key $node
    }
    set groups {}
    dict for {key part} $parts {
        lappend groups {*}[split_nodes $part $limit]
    }
    return $groups
}

# Sinks by band, and within a band by clock where it is not clk. The pclk flops get a tree of
# their own, since the bound between the clocks ignores their latency and leaves scan_en about
# 3 ns from its port to a pclk flop at ss, where a clk flop has about 6.
proc tree_sinks {net} {
    global column_bands
    set by_band [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] - x y
            set key [band_at $x]
            foreach column $column_bands {
                lassign $column x0 x1 band
                if {$x >= $x0 && $x <= $x1} {
                    set key $band
                }
            }
            set clock [[$iterm getInst] findITerm CLK]
            if {$clock ne "NULL" && [set source [clock_source $clock]] ni {"" clk}} {
                lappend key $source
            }
            dict lappend by_band $key [list $iterm $x $y [pin_load $iterm]]
        }
    }
    return $by_band
}

# A tree from the net at the root point to its loads. Each band is built from its sinks up, level
# by level, until no two of its nodes fit under one buffer. Each node left gets a buffer of its
# own at the root, with repeaters every reset_trees(reach) on the way, placed in the bands.
proc build_tree {name net by_band root_x root_y} {
    global block reset_trees leaf_master buffer_master leaf_input buffer_input kept band_edges
    dict for {band nodes} $by_band {
        foreach node $nodes {
            move_pin [lindex $node 0] ""
        }
    }
    lappend kept $net
    set count 0
    set tops {}
    set summary {}
    dict for {key nodes} $by_band {
        set band [lindex $key 0]
        set sinks [llength $nodes]
        set level 0
        while {1} {
            lassign [expr {$level == 0 ? [list $leaf_master $reset_trees(leaf_load) $leaf_input] : [list $buffer_master $reset_trees(buffer_load) $buffer_input]}] master limit input
            if {$level == 0} {
                set groups [split_by_channel $band $nodes $limit]
            } else {
                set groups [split_nodes $nodes $limit]
            }
            if {$level > 0 && [llength $groups] >= [llength $nodes]} {
                break
            }
            incr level
            set next {}
            foreach group $groups {
                lassign [centre $group] x y
                set x [into_band $band $x]
                if {$level > 1 && [dict exists $reset_trees(spine) $band]} {
                    lassign [dict get $band_edges $band] x0 x1
                    set x [expr {[dict get $reset_trees(spine) $band] eq "west" ? $x0 : $x1}]
                }
                set driven [new_buffer $master ${name}_tree_$count $x $y ""]
                foreach node $group {
                    move_pin [lindex $node 0] $driven
                }
                set inst [$block findInst ${name}_tree_$count]
                lappend next [list [$inst findITerm A] $x $y $input]
                incr count
            }
            set nodes $next
            if {[llength $nodes] == 1} {
                break
            }
        }
        foreach node $nodes {
            lappend tops [list $key $sinks $level {*}$node]
        }
    }

    # A fan buffer at the root for each top node, and repeaters on the way there, up from the
    # root and then across. A repeater that would fall in a column goes back to the band edge
    # before it, so that a hop is longer than reset_trees(reach) only across a column.
    set reach [dbu $reset_trees(reach)]
    foreach top $tops {
        lassign $top key sinks levels iterm x y
        set driven [new_buffer $buffer_master ${name}_tree_$count [into_band [band_at $root_x] $root_x] $root_y $net]
        incr count
        set vertical [expr {abs($y - $root_y)}]
        set length [expr {$vertical + abs($x - $root_x)}]
        set step [expr {$x > $root_x ? 1 : -1}]
        set along 0
        set hops 0
        while {$length - $along > $reach} {
            set last $along
            set along [expr {$along + $reach}]
            if {$along <= $vertical} {
                set rx $root_x
                set ry [expr {$root_y + ($y > $root_y ? $along : -$along)}]
            } else {
                set rx [expr {$root_x + $step * ($along - $vertical)}]
                set ry $y
                if {[into_band [band_at $rx] $rx] != $rx} {
                    set moved [into_band [band_at [expr {$rx - $step * $reach}]] $rx]
                    # from an edge that a band's clearance moved in, the next band lies beyond
                    # the reach, and the hop goes to its near edge
                    if {$vertical + abs($moved - $root_x) <= $last} {
                        set moved [next_edge $rx $step]
                    }
                    set rx $moved
                    set along [expr {$vertical + abs($rx - $root_x)}]
                }
            }
            set driven [new_buffer $buffer_master ${name}_tree_$count $rx $ry $driven]
            incr count
            incr hops
        }
        $iterm connect $driven
        lappend summary [format "%s, %d sinks: top node at (%.0f, %.0f), %.0f um from the root, %d repeaters, %d levels in the band, %d in all" \
            $key $sinks [microns $x] [microns $y] [microns $length] $hops $levels [expr {1 + $hops + $levels}]]
    }
    puts [format "reset trees: %s, root at (%.0f, %.0f), %d top nodes, %d cells" $name [microns $root_x] [microns $root_y] [llength $tops] $count]
    foreach line $summary {
        puts "  $line"
    }
    return $count
}

# The clk and pclk resets start at the multiplexer behind each synchronizer, which stands with
# both stages where the most sinks are: in the band that holds most of them, at their median y.
set built 0
set kept {}
set untouched 0
foreach {name port} {clk_reset rst_n pclk_reset presetn} {
    lassign [reset_mux $port] mux last
    # the multiplexer drives every band's fan buffer, and placement repair left it at any size
    $mux swapMaster [[ord::get_db] findMaster $reset_trees(mux)]
    set net [[$mux findITerm X] getNet]
    set removed [collapse $net]
    set by_band [tree_sinks $net]
    set key [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {key nodes} $by_band {llength $nodes}]] 0]
    set band [lindex $key 0]
    lassign [dict get $band_edges $band] x0 x1
    set ys [lsort -integer [lmap node [dict get $by_band $key] {lindex $node 2}]]
    set root_x [expr {($x0 + $x1) / 2}]
    set root_y [lindex $ys [expr {[llength $ys] / 2}]]
    set first [[driver_of [[$last findITerm D] getNet]] getInst]
    foreach inst [list $first $last $mux] {
        $inst setLocation $root_x $root_y
        $inst setPlacementStatus PLACED
    }
    lappend kept $mux
    puts "reset trees: $name from [$mux getName], $removed buffers taken out, root in band $band"
    incr built [build_tree $name $net $by_band $root_x $root_y]
}

# scan_en starts at its port
set port [$block findBTerm scan_en]
set net [$port getNet]
set removed [collapse $net]
set box [$port getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {[$core yMin] + [dbu 2]}]
puts "reset trees: scan_enable from its port, $removed buffers taken out"
incr built [build_tree scan_enable $net [tree_sinks $net] $root_x $root_y]

# kept from repair, as the SRAM interface is
foreach object $kept {
    $object setDoNotTouch 1
}
global_connect
puts "reset trees: $built cells, $untouched dont_touch buffers and inverters kept on the way"
