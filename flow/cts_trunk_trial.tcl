source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]
set core [$block getCoreArea]

set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $rule(npc_edge_masters) -left 1 -right 1
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

set macro_clocks [lift_macro_clocks]

# columns from the macros, bands between them, channel rows from the first column
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]]
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[llength $columns] > 0 && [$box xMin] < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [$box xMax])}]
        lset columns end 2 [concat [lindex $columns end 2] [list $inst]]
    } else {
        lappend columns [list [$box xMin] [$box xMax] [list $inst]]
    }
}
set edges [list [$core xMin]]
foreach column $columns {
    lappend edges [lindex $column 0] [lindex $column 1]
}
lappend edges [$core xMax]
set band_centres {}
foreach band [dict keys $floorplan(bands)] {x0 x1} $edges {
    set band_centre($band) [expr {($x0 + $x1) / 2}]
    lappend band_centres $band_centre($band)
}
set ys [list [$core yMin]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lindex $columns 0 2]] {
    lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
lappend ys [$core yMax]
set rows {}
foreach {y0 y1} $ys {
    lappend rows [expr {($y0 + $y1) / 2}]
}

# the trunk's rule: double width and spacing on its layers
set layers [join $rule(clock_trunk_layers) :]
create_ndr -name clock_trunk -width "$layers *$cts(trunk_rule_width)" -spacing "$layers *$cts(trunk_rule_width)"

set buffer [[ord::get_db] findMaster $cts(trunk_buffer)]
set trunk_nets {}
proc trunk_buffer {name x y input} {
    global block buffer trunk_nets
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend trunk_nets $net
    return $net
}

# clk sinks leave the port's net for the taps
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

# Sinks fall into groups of equal count, a row of groups for each channel row, so that the
# leaf trees under the taps come out alike.
set keyed [lsort -integer -index 2 [lmap iterm $sinks {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]]
set row_count [llength $rows]
set per_row [expr {int(ceil([llength $keyed] / double($row_count)))}]
set groups {}
for {set r 0} {$r < $row_count} {incr r} {
    set row_sinks [lsort -integer -index 1 [lrange $keyed [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]]
    set per_tap [expr {int(ceil([llength $row_sinks] / double($cts(taps_per_row))))}]
    for {set t 0} {$t < $cts(taps_per_row)} {incr t} {
        set members [lrange $row_sinks [expr {$t * $per_tap}] [expr {($t + 1) * $per_tap - 1}]]
        if {[llength $members] > 0} {
            lappend groups $r $members
        }
    }
}

# root at the pin, a spine up the trunk band, one buffer a channel row, one tap a group
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_x $band_centre($cts(trunk_band))
set root [trunk_buffer clock_root $pin_x [expr {[$core yMin] + [dbu 5]}] $root_net]
for {set r 0} {$r < $row_count} {incr r} {
    set row_net($r) [trunk_buffer clock_row_$r $trunk_x [lindex $rows $r] $root]
}
set taps {}
set index 0
foreach {r members} $groups {
    set sx 0
    set sy 0
    foreach item $members {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set tap [trunk_buffer clock_tap_$index $x $y $row_net($r)]
    foreach item $members {
        [lindex $item 0] connect $tap
    }
    lappend taps [list $tap $x $y]
    incr index
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# Leaf trees under the taps, and the stock tree on pclk. The clock gates are left out of the
# list, so they stay at the last level and drive their flops directly, and the tree builder
# counts the time behind them when it balances the leaves.
set leaf_nets [lmap tap $taps {[lindex $tap 0] getName}]
set pclk_net [[$block findBTerm pclk] getNet]
lappend leaf_nets [$pclk_net getName]
clock_tree_synthesis -buf_list $cts(buffers) -clk_nets $leaf_nets -max_slew $cts(max_slew)

hang_macro_clocks $macro_clocks
detailed_placement

report_tree $reports_dir/cts_trunk_trial.rpt "script-built trunk, [llength $taps] taps"

write_stage 7_cts_trunk_trial
