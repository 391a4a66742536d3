source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place $repair(corners)
set block [ord::get_db_block]

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

set macro_clocks [lift_macro_clocks]

# bands between the macro columns, and the channel that the hubs stand in
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]]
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
foreach band [dict keys $floorplan(bands)] {x0 x1} $edges {
    set band_edges($band) [list $x0 $x1]
}
set first_row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lindex $columns 0 2]]
set hub_y [expr {([[[lindex $first_row 0] getBBox] yMax] + [[[lindex $first_row 1] getBBox] yMin]) / 2}]

# upper levels of the clk tree
# The tree builder joins its clusters in twos to fours, which on this die took 11 to 15 levels
# and zigzagged between the bands. The upper levels are built here instead: a root at the pin,
# a hub in the first channel of each hub band, drivers in each band, and under each driver a tap
# for every group of about cts(tap_sinks) registers. The clock gates get taps of their own for
# every cts(tap_gates) gates on the hubs, a level above the drivers, since a gate and its own
# leaf take about as long as a driver's level and the builder's leaves under a register tap.
# A gate tap hangs from its driver's hub and stands beside the driver, so that a far band's
# gates share its driver's repeater and its net: with the tap among its gates, 27 um from the
# driver, that net read 0.60 ns of slew at both after routing.
# The gate taps of the bands in cts(driver_gate_bands) hang from their drivers instead: the
# FFT band's 98 gates, on its hubs, made the hub nets 0.25 ns slower for every register.
set buffer [[ord::get_db] findMaster $cts(trunk_buffer)]
proc trunk_buffer {name x y input} {
    global block buffer
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# sinks split into groups of equal count along y, each as {centre_x centre_y members}
proc split_by_y {sinks count} {
    if {[llength $sinks] == 0} {
        return {}
    }
    set sinks [lsort -integer -index 2 $sinks]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        set members [lrange $sinks [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        if {[llength $members] == 0} {
            continue
        }
        set sx 0
        set sy 0
        foreach item $members {
            incr sx [lindex $item 1]
            incr sy [lindex $item 2]
        }
        lappend groups [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
    }
    return $groups
}

# gates beside their registers, with leaves of their own
# The builder put a root, a level and the leaves behind a gate of 32 registers, so a gated
# register came a level later than one under a tap, and a gate that stood by its enable's logic
# drove a long wire to them (1.9 ns at ss). Each gate moves to its registers and drives leaves
# of its own (leaf_groups below); the balancing below delays those that are early. A gate with
# up to cts(gate_hub_leaves) leaves within cts(gate_hub_span) of each other drives them itself,
# with the larger drive of cts(gate_drive); a gate with more, or farther, leaves drives them
# through a hub buffer beside it. The registers of a few gates stand along a bank column, and the
# gate itself, driving leaves up to 500 um apart, put 1.9 ns of slew on its net; a hub in front
# of two near leaves put its 0.3 ns on the latest registers of the clock (a register file's word). The builder
# leaves an unlisted net behind a gate as it is. Placement repair took these nets for data nets
# and may have buffered them, so those buffers are taken out. Gates moved at the detailed
# placement stage instead, ahead of the scan_en tree, left the energy SRAM's south channel 248
# tracks over at global route.
proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match *__buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            set below [$output getNet]
            lappend sinks {*}[gate_sinks $below]
            $iterm disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
            continue
        }
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# A gate's registers split at the median of the longer side of their box until each group has at
# most cts(gate_leaf_sinks) registers within cts(gate_leaf_span) of half-perimeter. A register
# file's words are placed along its bit slices, and leaves of 32 registers in a row spanned up
# to 400 um, with an edge of up to 241 ps at tt.
proc leaf_groups {sinks} {
    global cts
    set xs [lmap item $sinks {lindex $item 1}]
    set ys [lmap item $sinks {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $cts(gate_leaf_sinks) && $width + $height <= [dbu $cts(gate_leaf_span)]} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

set gate_nets {}
set gate_leaves 0
set gate_hubs 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    $net setSigType CLOCK
    lappend gate_nets $net
    set sinks [gate_sinks $net]
    if {[llength $sinks] == 0} {
        fail "clock gate [$inst getName] drives no register"
    }
    lassign [lindex [split_by_y $sinks 1] 0] gate_x gate_y
    $inst setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    set groups [leaf_groups $sinks]
    set centres [lmap members $groups {lrange [lindex [split_by_y $members 1] 0] 0 1}]
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set leaf_input $net
    if {[llength $groups] > $cts(gate_hub_leaves) || $spread > [dbu $cts(gate_hub_span)]} {
        set leaf_input [trunk_buffer clock_gate_hub_$gate_hubs $gate_x $gate_y $net]
        incr gate_hubs
    } elseif {[llength $groups] > 1} {
        $inst swapMaster [[ord::get_db] findMaster $cts(gate_drive)]
    }
    foreach members $groups centre $centres {
        lassign $centre leaf_x leaf_y
        set leaf [trunk_buffer clkbuf_leaf_gate_$gate_leaves $leaf_x $leaf_y $leaf_input]
        foreach item $members {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $leaf
        }
        incr gate_leaves
    }
}
puts "cts: [llength $gate_nets] gates, $gate_hubs hubs and $gate_leaves leaves behind them"

# test enables of the moved gates
# The scan_en tree was built with each gate where placement had put it, and a moved gate left
# on its first leaf put up to 0.77 ns of slew on that leaf's net. A gate that moved farther than
# cts(leaf_reach) from its leaf joins the nearest leaf of the tree that serves registers of its
# own clock.
set pclk_port_net [[$block findBTerm pclk] getNet]
proc on_pclk {inst} {
    global pclk_port_net
    set input [$inst findITerm CLK]
    for {set depth 0} {$depth < 4 && $input ne "NULL" && [$input getNet] ne "NULL"} {incr depth} {
        set net [$input getNet]
        if {$net eq $pclk_port_net} {
            return 1
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq ""} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
    }
    return 0
}
set scan_leaves {}
foreach inst [$block getInsts] {
    if {![string match scan_enable_tree_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set sinks [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![string match scan_enable_tree_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $sinks] == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend scan_leaves [list $net $x $y [tcl::mathfunc::max {*}[lmap sink $sinks {on_pclk $sink}]]]
}
set rehung 0
foreach net $gate_nets {
    set gate [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set enable [$gate findITerm SCE]
    lassign [$gate getLocation] gate_x gate_y
    set domain [on_pclk $gate]
    set nearest ""
    foreach leaf $scan_leaves {
        lassign $leaf leaf_net x y leaf_domain
        if {$leaf_domain != $domain} {
            continue
        }
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf_net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        fail "no scan_en leaf for the clock of [$gate getName]"
    }
    set first [$enable getNet]
    set first_driver [lindex [lmap iterm [$first getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$first_driver getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [dbu $cts(leaf_reach)] && $first ne $nearest} {
        # the tree's nets are dont_touch, which stops a pin from moving between them
        set held [list [$first isDoNotTouch] [$nearest isDoNotTouch]]
        $first setDoNotTouch 0
        $nearest setDoNotTouch 0
        $enable disconnect
        $enable connect $nearest
        $first setDoNotTouch [lindex $held 0]
        $nearest setDoNotTouch [lindex $held 1]
        incr rehung
    }
}
puts "cts: $rehung gate test enables moved to a nearer scan_en leaf"

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set band_sinks [dict create]
foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    set distance 1e30
    foreach band [dict keys $floorplan(bands)] {
        lassign $band_edges($band) x0 x1
        set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        if {$d < $distance} {
            set distance $d
            set nearest $band
        }
    }
    dict lappend band_sinks $nearest [list $iterm $x $y]
    $iterm disconnect
}

set pin_box [$clock_port getBBox]
set root [trunk_buffer clock_root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + [dbu 2]}] $port_net]
# A band named twice gets two hubs, which take its loads in turn.
set hubs [dict create]
set turn [dict create]
foreach band $cts(hub_bands) {
    lassign $band_edges($band) x0 x1
    set k [expr {[dict exists $hubs $band] ? [llength [dict get $hubs $band]] : 0}]
    dict lappend hubs $band [trunk_buffer clock_hub_${band}_$k [expr {($x0 + $x1) / 2}] $hub_y $root]
    dict set turn $band 0
}
proc next_hub {band} {
    global hubs turn
    set list [dict get $hubs $band]
    set k [dict get $turn $band]
    dict set turn $band [expr {($k + 1) % [llength $list]}]
    return [lindex $list $k]
}

set tap_nets {}
set balance_pins [dict create]
dict for {band sinks} $band_sinks {
    lassign $band_edges($band) x0 x1
    set band_x [expr {($x0 + $x1) / 2}]
    set nearest_hub ""
    foreach hub_band [dict keys $hubs] {
        lassign $band_edges($hub_band) h0 h1
        set d [expr {abs(($h0 + $h1) / 2 - $band_x)}]
        if {$nearest_hub eq "" || $d < $nearest_distance} {
            set nearest_hub $hub_band
            set nearest_distance $d
        }
    }
    set drivers [expr {max(1, round([llength $sinks] / double($cts(driver_sinks))))}]
    set d 0
    foreach group [split_by_y $sinks $drivers] {
        lassign $group - driver_y members
        set driver_hub [next_hub $nearest_hub]
        set driver [trunk_buffer clock_${band}_$d $band_x $driver_y $driver_hub]
        set registers {}
        set gates {}
        foreach item $members {
            if {[[[lindex $item 0] getInst] findITerm GCLK] ne "NULL"} {
                lappend gates $item
            } else {
                lappend registers $item
            }
        }
        set t 0
        foreach tap_group [split_by_y $gates [expr {int(ceil([llength $gates] / double($cts(tap_gates))))}]] {
            lassign $tap_group tap_x tap_y tap_members
            if {$band in $cts(driver_gate_bands)} {
                set tap_x [expr {max($x0 + [dbu $cts(channel_leaf_offset)], min($x1 - [dbu $cts(channel_leaf_offset)], $tap_x))}]
                set tap [trunk_buffer clock_${band}_${d}_gates_$t $tap_x $tap_y $driver]
            } else {
                set tap [trunk_buffer clock_${band}_${d}_gates_$t $band_x [expr {$driver_y + [dbu $cts(gate_tap_offset)]}] $driver_hub]
            }
            foreach item $tap_members {
                [lindex $item 0] connect $tap
                set gate [[lindex $item 0] getInst]
                dict set balance_pins [$gate getName] CLK
            }
            incr t
        }
        set ys [lsort -integer [lmap item $registers {lindex $item 2}]]
        set span [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
        set taps [expr {max(1, round([llength $registers] / double($cts(tap_sinks))), int(ceil($span / $cts(tap_span))))}]
        set t 0
        foreach tap_group [split_by_y $registers $taps] {
            lassign $tap_group tap_x tap_y tap_members
            # A tap whose registers lean into a column's channel rows stands at the band's edge. Two
            # of the east band's taps stood in the south and north inner channels, and the driver's
            # net, 13 % longer, read 0.53 ns of slew after routing.
            set tap_x [expr {max($x0 + [dbu $cts(channel_leaf_offset)], min($x1 - [dbu $cts(channel_leaf_offset)], $tap_x))}]
            set tap [trunk_buffer clock_${band}_${d}_$t $tap_x $tap_y $driver]
            dict set balance_pins clock_${band}_${d}_$t A
            foreach item $tap_members {
                [lindex $item 0] connect $tap
            }
            lappend tap_nets [$tap getName]
            incr t
        }
        incr d
    }
    puts "cts: band $band, [llength $sinks] sinks under $drivers driver(s)"
}

# A driver that hangs from a hub of another band, farther than cts(trunk_reach) in x, gets a
# repeater halfway along the hub's channel. The east band's driver hung 660 um from its hub in
# the FFT band, and that hub net's loads saw 0.59 to 0.61 ns of slew after routing. A repeater at
# the edge of the FFT band still left 0.65 ns on the 520 um from there to the driver. The far
# loads of one band share their repeater: a second trunk from the channel to the east band's
# gate tap took the channel's east mouth 64 tracks over.
proc band_of {x} {
    global band_edges
    foreach band [array names band_edges] {
        lassign $band_edges($band) x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $band
        }
    }
    return ""
}

set repeaters 0
dict for {hub_band hub_nets} $hubs {
    foreach net $hub_nets {
        set hub [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
        lassign [$hub getLocation] hub_x hub_y
        set far [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {abs($load_x - $hub_x) <= [dbu $cts(trunk_reach)]} {
                continue
            }
            dict lappend far [band_of $load_x] [list $iterm $load_x]
        }
        dict for {band loads} $far {
            set load_x [expr {[tcl::mathop::+ {*}[lmap item $loads {lindex $item 1}]] / [llength $loads]}]
            set repeated [trunk_buffer clock_reach_$repeaters [expr {($hub_x + $load_x) / 2}] $hub_y $net]
            foreach item $loads {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $repeated
            }
            incr repeaters
        }
    }
}
puts "cts: $repeaters repeaters on hub nets to far drivers"
pad_cells
detailed_placement

# pclk's gates and a tap for its other registers
# A gate at the bottom of pclk's own tree put its registers a whole tree later than the rest
# (1.3 ns of skew), so the gates hang at the port beside one tap that takes pclk's other
# registers. The builder gives a net behind a gate a tree only when the net is listed.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_registers {}
foreach iterm [$pclk_net getITerms] {
    set gate_output [[$iterm getInst] findITerm GCLK]
    if {$gate_output eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        lassign [$iterm getAvgXY] - x y
        lappend pclk_registers [list $iterm $x $y]
    }
}
lassign [lindex [split_by_y $pclk_registers 1] 0] tap_x tap_y
$pclk_net setSigType CLOCK
set pclk_tap [trunk_buffer pclk_tap $tap_x $tap_y $pclk_net]
foreach item $pclk_registers {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $pclk_tap
}
pad_cells
detailed_placement

clock_tree_synthesis -buf_list $cts(buffers) \
    -clk_nets [concat $tap_nets [list [$pclk_tap getName]]] \
    -max_slew $cts(max_slew) -max_skew $cts(max_skew) -sink_clustering_size $cts(sink_cluster_size) \
    -apply_ndr none

# The builder starts each leaf tree with a root of its own, which a tap with one load merely
# repeats: such a root is taken out and its loads join the tap.
set bypassed 0
foreach name [concat $tap_nets [list [$pclk_tap getName]]] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm X] eq "NULL" || [$inst findITerm A] eq "NULL"} {
        continue
    }
    set below [[$inst findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    incr bypassed
}
puts "cts: [llength $tap_nets] taps, $bypassed leaf tree roots taken out"
hang_macro_clocks $macro_clocks $cts(macro_leaf_buffer)

# spare leaves (cts(spare_leaves) in the settings)
set ungated_clk [dict get [ungated_clock_pins] clk]
set spares 0
foreach {path count} $cts(spare_leaves) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$path/*" [plain_name [$inst getName]]] && [is_flop [$inst getMaster]]} {
            lassign [[$inst findITerm CLK] getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        fail "spare leaves: no flops under $path"
    }
    # at the quantiles of the flops along the longer side of their box, and at their median
    # across it: a sector's box reaches over its SRAM to the interface flops in the channel
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set n [llength $xs]
    set along [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
    for {set i 0} {$i < $count} {incr i} {
        set k [expr {int(($i + 0.5) * $n / $count)}]
        if {$along} {
            set x [lindex $xs $k]
            set y [lindex $ys [expr {$n / 2}]]
        } else {
            set x [lindex $xs [expr {$n / 2}]]
            set y [lindex $ys $k]
        }
        set best [nearest_pin $ungated_clk $x $y]
        set leaf_driver [net_driver [$best getNet]]
        if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
            fail "spare leaves: the leaf of [[$best getInst] getName] has no buffer to stand beside"
        }
        set name clock_spare_leaf_$spares
        set inst [clock_buffer $name $cts(spare_leaf_buffer) $x $y [[$leaf_driver findITerm A] getNet] ${name}_net]
        set net [[$inst findITerm X] getNet]
        # repair would take a buffer without loads out
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        puts [format "cts: spare leaf %s for %s at (%.1f, %.1f) um on %s" $name $path [microns $x] [microns $y] [[[$leaf_driver findITerm A] getNet] getName]]
        incr spares
    }
}
pad_cells
detailed_placement

# leaves that legalisation took far from their registers
# The channel rows hold the SRAM interface and may have no free site, and legalisation once
# moved the leaf of a tap bank's read flops 400 um out to the core's edge. Such a leaf stands at
# the nearer edge of the column instead, beside its registers' rows. A leaf that found room in
# its channel stays, since the east column's mouths have no track to spare.
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
    }
    set sink_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sink_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] leaf_x leaf_y
    if {abs($leaf_x - $sink_x) + abs($leaf_y - $sink_y) <= [dbu $cts(leaf_reach)]} {
        continue
    }
    foreach column $columns {
        lassign $column x0 x1
        if {$sink_x > $x0 && $sink_x < $x1} {
            set edge_x [expr {$sink_x - $x0 < $x1 - $sink_x ? $x0 - [dbu $cts(channel_leaf_offset)] : $x1 + [dbu $cts(channel_leaf_offset)]}]
            $inst setLocation [expr {int($edge_x)}] [expr {int($sink_y)}]
            incr moved_leaves
            break
        }
    }
}
puts "cts: $moved_leaves leaves of channel registers moved back beside their column"
if {$moved_leaves > 0} {
    pad_cells
    detailed_placement
}

# leaf drivers sized down
# Each leaf buffer of the builder takes the smallest size of cts(leaf_sizes) that keeps the edge at
# every pin of its net within cts(leaf_slew) at ss, on the placement's estimate. A smaller cell
# keeps its place, and the balancing below sees the leaves' new delays.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
proc leaf_edge {inst} {
    set worst 0.0
    set net [get_nets [[[$inst findITerm X] getNet] getName]]
    set pins [get_pins -of_objects $net]
    if {[llength $pins] < 2} {
        fail "leaf net [get_full_name $net] has no loads in the timer"
    }
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set leaf_sizes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_leaf_* [$inst getName]] || $master ni $cts(leaf_sizes)} {
        continue
    }
    foreach size $cts(leaf_sizes) {
        if {$size ne [[$inst getMaster] getName]} {
            replace_cell [$inst getName] $size
        }
        if {[leaf_edge $inst] <= $cts(leaf_slew) || $size eq $master} {
            break
        }
    }
    dict incr leaf_sizes "$master>[[$inst getMaster] getName]"
}
puts "cts: leaf drivers by size before and after: $leaf_sizes"
set over_aim [lmap inst [$block getInsts] {expr {[string match clkbuf_leaf_* [$inst getName]] && [leaf_edge $inst] > $cts(leaf_slew) ? [$inst getName] : [continue]}}]
puts "cts: [llength $over_aim] leaves over [format %.2f $cts(leaf_slew)] ns at the largest size: [lrange $over_aim 0 9]"
pad_cells
detailed_placement

# taps evened out
# The leaf trees are built apart and nothing balances them against each other. A register tap
# or a gate whose registers are all reached earlier than the latest by more than
# cts(balance_step) gets a buffer in front of it, round by round.
proc balance_unit {iterm} {
    global balance_pins
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $balance_pins [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set_propagated_clock [all_clocks]
unset_timing_derate
set balance_buffers 0
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    set unit_latest [dict create]
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set unit [balance_unit [sta::sta_to_db_pin $pin]]
        if {$unit eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $unit_latest $unit] || $arrival > [dict get $unit_latest $unit]} {
            dict set unit_latest $unit $arrival
        }
        set latest [expr {max($latest, $arrival)}]
    }
    if {$round == 0} {
        set order [lsort -real -decreasing -stride 2 -index 1 $unit_latest]
        puts "cts: latest taps and gates before balancing: [lrange $order 0 11]"
    }
    set inserted 0
    dict for {unit arrival} $unit_latest {
        if {$latest - $arrival <= $cts(balance_step)} {
            continue
        }
        lassign [[$block findInst $unit] getLocation] x y
        insert_buffer -buffer_cell $cts(balance_buffer) -load_pins [get_pins $unit/[dict get $balance_pins $unit]] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_balance_${round}_$inserted -net_name clock_balance_${round}_$inserted
        incr inserted
    }
    puts [format "cts: round %d, latest %.3f ns, %d taps or gates delayed" $round $latest $inserted]
    incr balance_buffers $inserted
    if {$inserted == 0} {
        break
    }
}
pad_cells
detailed_placement

# pclk delayed to clk's insertion
# In shift the tester drives clk and pclk from one waveform, so a pclk tree far earlier than
# clk's would leave every path between them short by the difference. Delay cells at the pclk
# port bring its mean arrival to within one cell of cts(pclk_lead) before clk's, and never
# closer, nor its latest arrival past clk's latest, which the insertion limit binds. The delay cells are trunk buffers,
# whose input has a met3 track over it: no delay cell of the kit has one, and the router reached
# their inputs with runs on met1 and met2.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc latest_arrival {clock} {
    set latest -Inf
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

estimate_parasitics -placement
set pclk_port [$block findBTerm pclk]
set pin_box [$pclk_port getBBox]
set location [list [microns [$pin_box xMin]] [microns [expr {[$pin_box yMin] + [dbu $floorplan(core_margin)]}]]]
set gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
set delay_cells 0
set step 0.0
while {$gap - $step > $cts(pclk_lead) && [latest_arrival pclk] + $step <= [latest_arrival clk]} {
    insert_buffer -buffer_cell $cts(delay_buffer) -net [get_nets [[$pclk_port getNet] getName]] \
        -location $location -buffer_name pclk_delay_$delay_cells -net_name pclk_delay_$delay_cells
    incr delay_cells
    estimate_parasitics -placement
    set next [expr {[mean_arrival clk] - [mean_arrival pclk]}]
    set step [expr {$gap - $next}]
    if {$step <= 0} {
        fail "a delay cell at the pclk port does not delay pclk"
    }
    set gap $next
}

# The delay cells stand evenly on the line from the port to pclk's tap, in the order of the chain.
# Stacked at the port, their nets and drawn access crowded met3 and met4 there, and the trunk's
# own route left 91 of its markers on them.
set chain {}
set net [$pclk_port getNet]
while {[llength $chain] < $delay_cells} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $cts(delay_buffer)
            && [string match pclk_delay_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        fail "the chain of pclk delay cells ends after [llength $chain] of $delay_cells cells"
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
}
lassign [[net_driver $pclk_tap] getLocation] tap_x tap_y
lassign $location port_x port_y
set port_x [dbu $port_x]
set port_y [dbu $port_y]
set index 0
foreach inst $chain {
    set share [expr {($index + 0.5) / $delay_cells}]
    $inst setLocation [expr {round($port_x + $share * ($tap_x - $port_x))}] [expr {round($port_y + $share * ($tap_y - $port_y))}]
    incr index
}
pad_cells
detailed_placement
estimate_parasitics -placement
set gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
puts "cts: $delay_cells delay cells on pclk from the port to its tap, mean arrival [format %.3f $gap] ns before clk's, latest [format %.3f [expr {[latest_arrival clk] - [latest_arrival pclk]}]] ns before"

# trunk nets: every net of a tree, traced through buffers, inverters and clock gates, that
# drives a buffer or an inverter
proc is_repeater {inst} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set trunk_nets {}
set mixed_nets {}
set pending {}
foreach port {clk pclk} {
    lappend pending [[[$block findBTerm $port] getNet] getName]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    set repeaters 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr repeaters
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[[$inst findITerm GCLK] getNet] getName]
            continue
        } else {
            incr sinks
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [[$output getNet] getName]
            }
        }
    }
    if {$repeaters > 0} {
        lappend trunk_nets $name
        if {$sinks > 0} {
            lappend mixed_nets $name
        }
    }
}

# The router holds to the trunk layers only the clock nets that reach no register, so a trunk
# net with register loads would stray onto lower layers.
if {[llength $mixed_nets] > 0} {
    fail "trunk nets that also drive registers: $mixed_nets"
}

# The nets behind the repeaters to far drivers keep the least width. They leave through an
# east column mouth that is near its tracks, and at double width one of them left it one track
# over. So do the nets of the clock gates' outputs, whose weak drive the wider wire's capacitance
# slows: a gate driving two leaves 115 um apart over a route of 250 um in the first delay file
# gave them an edge of 0.60 ns at ss, against the 0.5 ns limit.
set layers [join $rule(clock_trunk_layers) :]
create_ndr -name clock_trunk -width "$layers *$cts(trunk_rule_width)"
foreach name $trunk_nets {
    set driver [net_driver [$block findNet $name]]
    if {![string match clock_reach_*_clk $name] && ($driver eq "" || [$driver findITerm GCLK] eq "NULL")} {
        assign_ndr -ndr clock_trunk -net $name
    }
}
set file [open $results_dir/trunk_nets.tcl w]
puts $file [list set trunk_nets $trunk_nets]
close $file
puts "cts: [llength $trunk_nets] trunk nets on $layers"

pad_cells
detailed_placement

# Port budgets follow the tree, so the constraints are read once more, now against propagated
# clocks.
set ::clock_tree_built 1
read_constraints
read_shift_mode $repair(corners)
source $kit_dir/setRC.tcl

# timing at the slow and fast corners, in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(tree_setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt w]
puts $report "corners $repair(corners), propagated clocks, placement parasitics"
puts $report "trunk nets [llength $trunk_nets]"
close $report
report_scenes $reports_dir/cts.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/cts_paths.rpt

write_stage 7_cts

report_tree $reports_dir/cts_tree.rpt "clock tree"
