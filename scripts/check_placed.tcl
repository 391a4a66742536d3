set here [file dirname [file normalize [info script]]]
source $here/../flow/settings.tcl
if {[info exists ::env(SETTINGS)]} {
    foreach file $::env(SETTINGS) {
        source $file
    }
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc give_up {message} {
    puts "FAIL setup: $message"
    exit 1
}

foreach name {PLACED_DEF KIT_DIR} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
# utilization is the scan netlist's, so it is read from the design right after the swap
set placed $::env(PLACED_DEF)
set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : $placed}]
foreach file [list $placed $scan_def $::env(KIT_DIR)/tech.lef $::env(KIT_DIR)/cells.lef $::env(KIT_DIR)/macro.lef] {
    if {![file exists $file]} {
        give_up "$file is missing"
    }
}

read_lef $::env(KIT_DIR)/tech.lef
read_lef $::env(KIT_DIR)/cells.lef
read_lef $::env(KIT_DIR)/macro.lef

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
    return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_counted_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# utilization of the scan netlist, by the plan's definition
if {[file extension $scan_def] eq ".odb"} {
    read_db $scan_def
} else {
    read_def $scan_def
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0.0
set keepout 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_macro $inst]} {
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lassign $grow left bottom right top
        set keepout [expr {$keepout + double([$box getDX] + $left + $right) * ([$box getDY] + $bottom + $top)}]
    } elseif {[is_counted_cell $inst]} {
        set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
}
set free [expr {double([$core getDX]) * [$core getDY] - $keepout}]
set utilization [expr {$free > 0 ? $cells / $free : 0}]
# The outline was derived at the freeze and stays, so the die is checked and the utilization,
# now lower with the narrower margins and halos, is only reported.
set die_box [$block getDieArea]
lassign $floorplan(die) die_width die_height
set die_error [expr {max(abs([microns [$die_box getDX]] - $die_width), abs([microns [$die_box getDY]] - $die_height))}]
verdict outline [expr {$die_error <= 0.005}] \
    "die [format %.2f [microns [$die_box getDX]]] x [format %.2f [microns [$die_box getDY]]] um against $die_width x $die_height um, utilization [format %.2f [expr {100 * $utilization}]] %"

# the placed design
if {$scan_def ne $placed} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    if {[file extension $placed] eq ".odb"} {
        read_db $placed
    } else {
        read_def $placed
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
}
set die [$block getDieArea]
set tech [ord::get_db_tech]

# macro columns, west to east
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
set expected_columns [dict size $floorplan(columns)]
set expected_macros 0
dict for {name entry} $floorplan(columns) {
    incr expected_macros [llength [lindex $entry 1]]
}
verdict macro_columns [expr {[llength $columns] == $expected_columns && [llength $macros] == $expected_macros}] \
    "[llength $macros] macros in [llength $columns] columns, [expr {$expected_macros}] in $expected_columns planned"

# orientation by column, the plan's or its mirror in x
array set mirrored {R0 MY MY R0 MX R180 R180 MX}
set wrong {}
foreach column $columns {name entry} $floorplan(columns) {
    set allowed [list [lindex $entry 0] $mirrored([lindex $entry 0])]
    foreach inst [lindex $column 2] {
        if {[$inst getOrient] ni $allowed} {
            lappend wrong "[$inst getName] [$inst getOrient] in the $name column ($allowed)"
        }
    }
}
verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $columns] == $expected_columns}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "every column as planned"}]

# halos
set wrong {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend wrong "[$inst getName] has none"
        continue
    }
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] least [list $floorplan(halo) $floorplan(pin_halo) $floorplan(halo) $floorplan(pin_halo)] {
        if {[microns $side] < $least - 0.001} {
            lappend wrong "[$inst getName] has [microns $side] um"
            break
        }
    }
}
verdict halos [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "$floorplan(halo) um west and east, $floorplan(pin_halo) um north and south of [llength $macros] macros"}]

# blockages over every channel: below, between and above the macros of each column
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set open {}
set channels 0
foreach column $columns {
    lassign $column x0 x1 insts
    set ys [list [$core yMin]]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set below [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
        set above [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
        lappend ys [expr {[$box yMin] - $below}] [expr {[$box yMax] + $above}]
    }
    lappend ys [$core yMax]
    foreach {y0 y1} $ys {
        incr channels
        if {$y1 <= $y0} {
            lappend open "channel at [microns $x0] [microns $y0] has no height"
            continue
        }
        set covered 0.0
        foreach box $soft {
            lassign $box a b c d
            set w [expr {min($c, $x1) - max($a, $x0)}]
            set h [expr {min($d, $y1) - max($b, $y0)}]
            if {$w > 0 && $h > 0} {
                set covered [expr {$covered + double($w) * $h}]
            }
        }
        set share [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
        if {$share < $check(channel_cover)} {
            lappend open "channel at [format %.1f [microns $x0]] [format %.1f [microns $y0]] is [format %.0f [expr {100 * $share}]] % covered"
        }
    }
}
verdict channel_blockages [expr {[llength $open] == 0 && $channels == 4 * $expected_columns}] \
    [expr {[llength $open] ? [join $open {; }] : "$channels channels under blockages"}]

# pins by edge and order
proc matches_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string match "${prefix}*" $name]} {
            return 1
        }
    }
    return 0
}
set signal_range [split $place(signal_layers) -]
set low [[$tech findLayer [lindex $signal_range 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $signal_range 1]] getRoutingLevel]
set side_faults {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend side_faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
        lappend layer_faults "$name on [$layer getName]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge ""
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    }
    if {$name eq $io(south_middle)} {
        set want south
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        if {abs($x - $middle) > $check(clk_offset) * [$tech getDbUnitsPerMicron]} {
            lappend side_faults "$name lies [format %.1f [microns [expr {$x - $middle}]]] um from the middle of the south edge"
        }
    } elseif {[matches_prefix $name $io(west)]} {
        set want west
    } elseif {[matches_prefix $name $io(east)]} {
        set want east
    } else {
        set want south
    }
    if {$edge ne $want} {
        lappend side_faults "$name on the [expr {$edge eq "" ? "inside" : $edge}], not the $want"
    }
    if {[regexp {^(remote|sector)(\d+)_} $name -> group index]} {
        dict lappend group_y $group $index $y
    }
}
set order_faults {}
if {[info exists group_y]} {
    foreach group [dict keys $group_y] {
        set lowest [dict create]
        set highest [dict create]
        foreach {index y} [dict get $group_y $group] {
            if {![dict exists $lowest $index] || $y < [dict get $lowest $index]} {
                dict set lowest $index $y
            }
            if {![dict exists $highest $index] || $y > [dict get $highest $index]} {
                dict set highest $index $y
            }
        }
        set indices [lsort -integer [dict keys $lowest]]
        foreach a [lrange $indices 0 end-1] b [lrange $indices 1 end] {
            if {[dict get $lowest $a] <= [dict get $highest $b]} {
                lappend order_faults "$group $a is not wholly north of $group $b"
            }
        }
    }
}
verdict pin_sides [expr {[llength $side_faults] == 0}] [expr {[llength $side_faults] ? [join [lrange $side_faults 0 9] {; }] : "every port on its edge"}]
verdict pin_order [expr {[llength $order_faults] == 0 && [info exists group_y]}] [expr {[llength $order_faults] ? [join $order_faults {; }] : "remote and sector ports in order from the north"}]

# APB ports under the band of the register file, between the macro columns that bound it
set band_names [dict keys $floorplan(bands)]
set apb_band ""
dict for {band units} $floorplan(bands) {
    if {$io(south_east_unit) in $units} {
        set apb_band $band
    }
}
set index [lsearch -exact $band_names $apb_band]
set band_edges [list [$core xMin]]
foreach column $columns {
    lappend band_edges [lindex $column 0] [lindex $column 1]
}
lappend band_edges [$core xMax]
set apb_ports 0
set apb_faults {}
if {$index >= 0 && [llength $band_edges] == 2 * [llength $band_names]} {
    lassign [lrange $band_edges [expr {2 * $index}] [expr {2 * $index + 1}]] x0 x1
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches_prefix $name $io(south_east)] || [llength [$bterm getBPins]] == 0} {
            continue
        }
        incr apb_ports
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $x0 || $x > $x1} {
            lappend apb_faults "$name at [format %.1f [microns $x]] um"
        }
    }
    set apb_span "[format %.1f [microns $x0]] to [format %.1f [microns $x1]] um"
} else {
    set apb_span "no band $apb_band between the columns"
}
verdict apb_pins [expr {$apb_ports > 0 && [llength $apb_faults] == 0}] \
    "$apb_ports ports of $io(south_east) under the $apb_band band ($apb_span)[expr {[llength $apb_faults] ? ", outside: [join [lrange $apb_faults 0 4] {; }]" : ""}]"

# signal layers: the flow's setting, the ports, and any signal wire already drawn
set wires_above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $high} {
            incr wires_above
        }
    }
}
# the top layer for signals is the specification's, from the sign-off limits
set limits $here/../signoff/$kit(top).limits.toml
set top_layer ""
if {[file exists $limits]} {
    set file [open $limits]
    set text [read $file]
    close $file
    regexp {(?n)^\s*top_layer\s*=\s*"([^"]+)"} $text -> top_layer
}
set trunk_ok 1
foreach layer $rules(clock_trunk_layers) {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $high} {
        set trunk_ok 0
    }
}
set layers_ok [expr {$top_layer ne "" && [lindex $signal_range 1] eq $top_layer && [lindex $signal_range 0] eq "met1" && $trunk_ok && $wires_above == 0 && [llength $layer_faults] == 0}]
verdict routing_layers $layers_ok "signals $place(signal_layers) against the limit $top_layer, clock trunks $rules(clock_trunk_layers), ports off the range: [llength $layer_faults] [join [lrange $layer_faults 0 4] { }], signal wires above: $wires_above"

# scan chains, from each scan_in through SCD pins, lockup latches and buffers to its scan_out
# scan loads of a net, reached directly or through buffers and inverters
proc next_stage {net {depth 0}} {
    set found {}
    if {$depth > 32} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SCD"} {
            lappend found $inst flop
            continue
        }
        if {[$master findMTerm GATE_N] ne "NULL" && $pin eq "D"} {
            lappend found $inst latch
            continue
        }
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                lappend outputs [$mterm getName]
            } else {
                lappend inputs [$mterm getName]
            }
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$master findMTerm CLK] eq "NULL"} {
            set output [[$inst findITerm [lindex $outputs 0]] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_stage $output [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc reaches_port {net port {depth 0}} {
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
        return 1
    }
    if {$depth > 32} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}}]
        set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] ne "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}}]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$master findMTerm CLK] eq "NULL"} {
            set output [[[$iterm getInst] findITerm [lindex $outputs 0]] getNet]
            if {$output ne "NULL" && [reaches_port $output $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set lengths {}
set chain_faults {}
set on_chain [dict create]
for {set c 0} {$c < $scan(chains)} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend chain_faults "chain $c has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set flops 0
    set reached 0
    for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
        set stages [next_stage $net]
        if {[llength $stages] == 0 && [reaches_port $net $scan_out]} {
            set reached 1
            break
        }
        if {[llength $stages] != 2} {
            lappend chain_faults "chain $c forks or stops at net [$net getName] ([expr {[llength $stages] / 2}] scan loads)"
            break
        }
        lassign $stages inst kind
        if {$kind eq "flop"} {
            if {[dict exists $on_chain $inst]} {
                lappend chain_faults "chain $c loops at [$inst getName]"
                break
            }
            dict set on_chain $inst $c
            incr flops
            set net [[$inst findITerm Q] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {!$reached} {
        lappend chain_faults "chain $c does not reach scan_out\[$c\]"
    }
    lappend lengths $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
if {$off_chain > 0} {
    lappend chain_faults "$off_chain scan flops on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} {
    lappend chain_faults "chain lengths differ by $spread"
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $scan(chains)}] \
    "lengths [join $lengths { }][expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 7] {; }]" : ""}]"

puts "placed check: $failures failed"
exit [expr {$failures > 0}]
