# The SRAM interface stands in the channel rows beside the macro pins: the capture flop of each
# read output, a driver for each input that logic drives, and a tie cell for each input held
# constant. Pins on the west and east edges get their driver in the band row beside the pin.
# Sourced by the global placement stage, after the scan swap has given the flops their masters.

set block [ord::get_db_block]
set site_width [dbu 0.46]
foreach master $rule(padded_masters) {
    set padded_master($master) 1
}
foreach master $rule(npc_edge_masters) {
    set padded_master($master) 1
}
set driver_master [[ord::get_db] findMaster $interface(driver)]
set tie_master [[ord::get_db] findMaster $kit(tie_master)]
if {$driver_master eq "NULL" || $tie_master eq "NULL"} {
    fail "no master $interface(driver) or $kit(tie_master)"
}

# rows and what already stands in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set taken($row) {}
}
proc row_at {x y} {
    global rows
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $entry
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [is_macro $inst]} {
        continue
    }
    set box [$inst getBBox]
    set entry [row_at [$box xMin] [$box yMin]]
    if {$entry ne ""} {
        lappend taken([lindex $entry 0]) [list [$box xMin] [$box xMax]]
    }
}

# footprint of a cell with its padding, as an interval of the row
proc footprint {master x} {
    global padded_master site_width
    set pad [expr {[info exists padded_master([$master getName])] ? $site_width : 0}]
    return [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
}

proc is_free {row x0 x1} {
    global taken
    foreach interval $taken($row) {
        lassign $interval a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# The free site nearest to a target x in the rows given, nearest rows first, and within a reach
# of the target in x; a cell goes to a farther row only when the nearer ones are full there.
proc find_spot {master target candidates low high} {
    global site_width interface
    set reach [dbu $interface(reach)]
    foreach entry $candidates {
        lassign $entry row x0 y0 x1 y1
        set left [expr {max($x0, $low)}]
        set right [expr {min($x1, $high)}]
        set start [expr {$x0 + $site_width * round(double($target - $x0) / $site_width)}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                lassign [footprint $master $x] a b
                if {$x < $left || $x + [$master getWidth] > $right} {
                    continue
                }
                if {[is_free $row $a $b]} {
                    return [list $row $x $y0]
                }
            }
        }
    }
    return ""
}

proc put {inst spot} {
    global taken
    lassign $spot row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($row) [footprint [$inst getMaster] $x]
}

# rows of the channel on one side of a macro, nearest the macro first
proc channel_rows {macro side} {
    global rows floorplan
    set box [$macro getBBox]
    set halo [dbu $floorplan(halo)]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set found {}
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        if {$rx1 <= $x0 || $rx0 >= $x1} {
            continue
        }
        if {$side eq "south" && $ry1 <= [$box yMin] && [$box yMin] - $ry1 < [dbu $floorplan(inner_channel)]} {
            lappend found [list [expr {[$box yMin] - $ry1}] $entry]
        } elseif {$side eq "north" && $ry0 >= [$box yMax] && $ry0 - [$box yMax] < [dbu $floorplan(inner_channel)]} {
            lappend found [list [expr {$ry0 - [$box yMax]}] $entry]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# band rows beside a pin on a west or east edge, nearest the pin's y first
proc side_rows {y} {
    global rows
    set found {}
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        set distance [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$distance < [dbu 12]} {
            lappend found [list $distance $entry]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# where a pin lies on its macro
proc pin_side {macro iterm} {
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set side south
    set least ""
    foreach {name distance} $distances {
        if {$least eq "" || $distance < $least} {
            set side $name
            set least $distance
        }
    }
    return [list $side $x $y]
}

# the cells that an SRAM pin needs, flops first, since they are the widest
set wanted {}
set counts [dict create flops 0 drivers 0 ties 0 shared 0 clocks 0]
set serial 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $others] + [llength [$net getBTerms]] == 0} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
            dict incr counts clocks
            continue
        }
        lassign [pin_side $macro $iterm] side x y
        set pin_name [$macro getName]/[[$iterm getMTerm] getName]

        # read output into one flop: the flop moves to the pin
        if {[$iterm isOutputSignal]} {
            set loads [lmap other $others {expr {[$other isInputSignal] ? $other : [continue]}}]
            if {[llength $loads] == 1 && [is_flop [[lindex $loads 0] getInst]] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                lappend wanted [list 0 $macro $side $x $y [[lindex $loads 0] getInst] $pin_name]
                dict incr counts flops
                continue
            }
            set buffer [odb::dbInst_create $block $driver_master sram_read_buffer_[incr serial]]
            set new_net [odb::dbNet_create $block sram_read_net_$serial]
            $iterm disconnect
            $iterm connect $new_net
            [$buffer findITerm A] connect $new_net
            [$buffer findITerm X] connect $net
            lappend wanted [list 1 $macro $side $x $y $buffer $pin_name]
            dict incr counts drivers
            continue
        }

        # input from a tie cell: a tie of its own beside the pin
        set drivers [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
        set driver [lindex $drivers 0]
        if {$driver ne "" && [[$driver getInst] getMaster] eq $tie_master} {
            set tie [odb::dbInst_create $block $tie_master sram_tie_[incr serial]]
            set new_net [odb::dbNet_create $block sram_tie_net_$serial]
            $iterm disconnect
            $iterm connect $new_net
            [$tie findITerm [[$driver getMTerm] getName]] connect $new_net
            lappend wanted [list 2 $macro $side $x $y $tie $pin_name]
            dict incr counts ties
            continue
        }

        # Input from a capture flop of the bank before in the same column, which already stands
        # in this channel. The chain's turn from the west column to the middle one crosses the tap
        # band, so there the pin gets a driver like any input fed by logic.
        if {$driver ne "" && [is_flop [$driver getInst]]} {
            set d_net [[[$driver getInst] findITerm D] getNet]
            set fed_by_macro 0
            if {$d_net ne "NULL"} {
                foreach item [$d_net getITerms] {
                    if {[is_macro [$item getInst]] && [[[$item getInst] getBBox] xMin] == [[$macro getBBox] xMin]} {
                        set fed_by_macro 1
                    }
                }
            }
            if {$fed_by_macro} {
                dict incr counts shared
                continue
            }
        }

        # input from logic: a driver beside the pin
        set buffer [odb::dbInst_create $block $driver_master sram_write_buffer_[incr serial]]
        set new_net [odb::dbNet_create $block sram_write_net_$serial]
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        lappend wanted [list 1 $macro $side $x $y $buffer $pin_name]
        dict incr counts drivers
    }
}
# tie cells that no longer drive anything
set removed_ties 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master || [string match sram_tie_* [$inst getName]]} {
        continue
    }
    set loads 0
    foreach item [$inst getITerms] {
        set net [$item getNet]
        if {$net ne "NULL" && [$item isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach item [$inst getITerms] {
            set net [$item getNet]
            if {$net ne "NULL" && [$item isOutputSignal]} {
                $item disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed_ties
    }
}
global_connect

set misplaced {}
set moved 0
set largest 0
foreach item [lsort -integer -index 0 $wanted] {
    lassign $item rank macro side x y inst pin_name
    set master [$inst getMaster]
    set target [expr {$x - [$master getWidth] / 2}]
    set box [$macro getBBox]
    if {$side in {north south}} {
        set spot [find_spot $master $target [channel_rows $macro $side] \
            [expr {[$box xMin] - [dbu $floorplan(halo)]}] [expr {[$box xMax] + [dbu $floorplan(halo)]}]]
    } elseif {$side eq "west"} {
        set edge [expr {[$box xMin] - [dbu $floorplan(halo)]}]
        set spot [find_spot $master [expr {$edge - [$master getWidth]}] [side_rows $y] 0 $edge]
    } else {
        set edge [expr {[$box xMax] + [dbu $floorplan(halo)]}]
        set spot [find_spot $master $edge [side_rows $y] $edge [dbu 1e6]]
    }
    if {$spot eq ""} {
        lappend misplaced $pin_name
        continue
    }
    put $inst $spot
    incr moved
    set distance [expr {abs([lindex $spot 1] + [$master getWidth] / 2 - $x) + abs([lindex $spot 2] - $y)}]
    set largest [expr {max($largest, $distance)}]
}

# The nets from the drivers and tie cells into the pins are kept as they are. Repair had taken
# out drivers beside the pins and driven SRAM inputs from a band again, 500 um away. A read
# output may still get a buffer beside its pin, where its flop stands too far for its load limit.
set kept_nets 0
foreach item $wanted {
    set inst [lindex $item 5]
    set macro [lindex $item 1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro && [$other isInputSignal]} {
                $net setDoNotTouch 1
                incr kept_nets
                break
            }
        }
    }
}

set report [open $reports_dir/sram_interface.rpt w]
puts $report "SRAM interface cells placed beside their pins: $moved"
puts $report "  capture flops moved [dict get $counts flops], drivers added [dict get $counts drivers], tie cells added [dict get $counts ties]"
puts $report "  tie cells left without a load and removed $removed_ties"
puts $report "  inputs fed by a capture flop of the bank before [dict get $counts shared], clock pins left to the tree [dict get $counts clocks]"
puts $report "  farthest cell from its pin [format %.1f [microns $largest]] um (x plus y)"
puts $report "  nets from an interface cell into its pin kept from repair: $kept_nets"
puts $report "  pins without a place: [llength $misplaced] [join $misplaced { }]"
close $report
puts [exec cat $reports_dir/sram_interface.rpt]
if {[llength $misplaced] > 0} {
    fail "[llength $misplaced] SRAM interface cells found no place beside their pins"
}
