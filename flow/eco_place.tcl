source [file join [file dirname [info script]] common.tcl]

# New cells are placed beside what they connect to, with every other cell locked. New registers
# then take their clock, reset and scan enable from the nearest register of their unit, and join
# the scan chains so that the chains stay within one flop of each other.
set ::clock_tree_built 1
read_stage e1_netlist
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# target density of the placer's spreading of the new cells
set eco(density) 0.7
# Rows to which a unit's new cells are fenced, in um, in place of the rows of the unit's own cells.
# Sector 0's store stage stands in the crossbar strip's rows at y = 881 to 935 um of the release
# 1.7 block, which are full. Fenced to its own rows (527 to 1,265 um), the magnitude logic spread
# from 650 to 1,104 um and missed setup by 3.96 ns, and kept together beside the store stage it left
# 3,735 router markers there (runs eco1-release-1-7 and eco1-room). The strip's rows from 1,100 um
# up held under a fifth of cells at placement and are filled only with fill in the final layout.
set eco(fence_rows) {u_crossbar/u_sector0/ {1100.0 1265.0}}
# Share of the slew and load limits that placement repair keeps in hand, in percent. Routed,
# the new nets across the east column ran longer than their estimates, and one ended 2 % over the
# slew limit after every round of the route ECO. On the release 1.4 block, whose drivers
# are sized for power, 20 % took the new cells to 1,742 against the bound of 1,714; at 15 % the
# route ECO's rounds cleared every miss and the ECO added 1,698.
set eco(slew_margin) 15

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# pins of every signal net, so that the route gets each net whose pins change here
proc net_pins {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $state
}
set pins_before [net_pins]

set new_cells {}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set fixed $inst [$inst getPlacementStatus]
    } else {
        lappend new_cells $inst
    }
}

# Starting places: a new cell is held near the placed cells of its own unit that it connects to,
# or else near its unit's middle, and drawn towards the new cells of its unit that it connects to.
# Nets of more than 30 pins (clock, reset, scan enable) are left out.
proc unit_of {inst} {
    set name [$inst getName]
    return [string range $name 0 [string last / $name]]
}
proc same_unit {unit inst} {
    return [expr {$unit ne "" && [string equal -length [string length $unit] $unit [$inst getName]]}]
}
set unit_middle [dict create]
foreach inst $new_cells {
    dict set unit_middle [unit_of $inst] {}
}
foreach unit [dict keys $unit_middle] {
    if {$unit eq ""} {
        continue
    }
    set xs 0.0
    set ys 0.0
    set count 0
    dict for {inst status} $fixed {
        if {[same_unit $unit $inst] && [is_standard_cell $inst]} {
            lassign [center $inst] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count > 0} {
        dict set unit_middle $unit [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
}
proc mean_of {insts positions} {
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        lassign [dict get $positions $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $insts]
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set neighbours [dict create]
set anchor [dict create]
set positions [dict create]
foreach inst $new_cells {
    set unit [unit_of $inst]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} {
            continue
        }
        foreach other [$net getITerms] {
            set other [$other getInst]
            if {$other ne $inst} {
                lappend others $other
                if {[dict exists $fixed $other] && ![dict exists $positions $other]} {
                    dict set positions $other [center $other]
                }
            }
        }
    }
    set own [lmap other $others {expr {[same_unit $unit $other] ? $other : [continue]}}]
    dict set neighbours $inst [expr {[llength $own] > 0 ? $own : $others}]
    set own_fixed [lmap other $own {expr {[dict exists $fixed $other] ? $other : [continue]}}]
    set all_fixed [lmap other $others {expr {[dict exists $fixed $other] ? $other : [continue]}}]
    if {[llength $own_fixed] > 0} {
        set point [mean_of $own_fixed $positions]
    } elseif {[dict get $unit_middle $unit] ne ""} {
        set point [dict get $unit_middle $unit]
    } elseif {[llength $all_fixed] > 0} {
        set point [mean_of $all_fixed $positions]
    } else {
        set box [$block getCoreArea]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict set anchor $inst $point
    dict set positions $inst $point
}
for {set round 0} {$round < 20} {incr round} {
    set next $positions
    foreach inst $new_cells {
        set others [dict get $neighbours $inst]
        if {[llength $others] == 0} {
            continue
        }
        lassign [mean_of $others $positions] mx my
        lassign [dict get $anchor $inst] ax ay
        dict set next $inst [list [expr {($mx + $ax) / 2.0}] [expr {($my + $ay) / 2.0}]]
    }
    set positions $next
}
set start [dict create]
foreach inst $new_cells {
    dict set start $inst [dict get $positions $inst]
}

# The channels' rows hold the SRAM interface and the channels' tracks its wires, so the new cells
# are kept out of the channels' soft blockages while they are legalised. A cell that would start
# in a channel or on a macro starts beside the macro column instead, at the same height, on the
# side where its unit's middle is; legalised from inside, it went to the next free row
# across a macro, and nets then crossed the column where only the channels pass.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channels [$blockage getBBox]
    }
}
set blocked {}
foreach box $channels {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        set box [$inst getBBox]
        set halo [dbu $floorplan(halo)]
        lappend blocked [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
}
proc blocked_at {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}
set core [$block getCoreArea]
set margin [dbu 10]
foreach inst $new_cells {
    lassign [dict get $start $inst] x y
    for {set step 0} {$step < 4} {incr step} {
        set box [blocked_at $x $y]
        if {$box eq ""} {
            break
        }
        lassign $box x0 y0 x1 y1
        set west [expr {$x0 - $margin}]
        set east [expr {$x1 + $margin}]
        set westward 0
        set middle [dict get $unit_middle [unit_of $inst]]
        if {$middle ne ""} {
            set westward [expr {[lindex $middle 0] < ($x0 + $x1) / 2.0 ? 1 : -1}]
        }
        if {$west < [$core xMin]} {
            set x $east
        } elseif {$east > [$core xMax]} {
            set x $west
        } elseif {$westward != 0} {
            set x [expr {$westward > 0 ? $west : $east}]
        } else {
            set x [expr {$x - $west < $east - $x ? $west : $east}]
        }
    }
    dict set start $inst [list $x $y]
}
foreach inst $new_cells {
    lassign [dict get $start $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# legalisation of the new cells alone
dict for {inst status} $fixed {
    $inst setPlacementStatus LOCKED
}
set hard {}
foreach box $channels {
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pad_cells
# Legalised from the starting places alone, a third of the new cells went over 12 rows away and
# the global route overflowed by thousands of tracks. The placer therefore spreads the new cells
# first, routability driven, each unit's cells fenced to the box of that unit's placed cells on
# the side of a macro column that holds most of them: the crossbar sectors east of the east
# column, where their registers are, and the register file west of it.
set regions {}
foreach unit [dict keys $unit_middle] {
    if {$unit eq ""} {
        continue
    }
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    dict for {inst status} $fixed {
        if {[same_unit $unit $inst] && [is_standard_cell $inst]} {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$x1 < $x0} {
        continue
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 <= $x0 || $bx0 >= $x1 || ($bx0 <= $x0 && $bx1 >= $x1)} {
            continue
        }
        set west 0
        set east 0
        dict for {inst status} $fixed {
            if {[same_unit $unit $inst] && [is_standard_cell $inst]} {
                if {[lindex [center $inst] 0] < ($bx0 + $bx1) / 2.0} {
                    incr west
                } else {
                    incr east
                }
            }
        }
        if {$west >= $east} {
            set x1 [expr {min($x1, $bx0)}]
        } else {
            set x0 [expr {max($x0, $bx1)}]
        }
    }
    if {[dict exists $eco(fence_rows) $unit]} {
        lassign [dict get $eco(fence_rows) $unit] y0 y1
        set y0 [dbu $y0]
        set y1 [dbu $y1]
    }
    set name [string map {/ _} [string trimright $unit /]]
    set region [odb::dbRegion_create $block "eco_$name"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    set group [odb::dbGroup_create $region "eco_group_$name"]
    foreach inst $new_cells {
        if {[unit_of $inst] eq $unit} {
            $group addInst $inst
        }
    }
    lappend regions $region $group
    puts "fence of $unit: [format {%.1f %.1f %.1f %.1f} [microns $x0] [microns $y0] [microns $x1] [microns $y1]] um"
}
global_placement -incremental -routability_driven -density $eco(density)
foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
detailed_placement
foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}

dict for {inst status} $fixed {
    $inst setPlacementStatus $status
}
set in_channels 0
foreach inst $new_cells {
    set box [$inst getBBox]
    foreach channel $channels {
        if {[$box xMax] > [$channel xMin] && [$box xMin] < [$channel xMax] && [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
            incr in_channels
            break
        }
    }
}
check_placement -verbose

set moved 0
set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $start $inst] x y
    lassign [center $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set displacement [expr {$displacement + $distance}]
    if {$distance > $moved} {
        set moved $distance
    }
}

# clock, reset and scan enable from the nearest register of the unit
proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach other $candidates {
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
# tree nets are dont_touch, which holds them against repair but not against a new load here
proc join_net {iterm net} {
    global touched
    dict set touched [$net getName] 1
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
proc plain_key {name} {
    return [string map {/ . \\ {}} $name]
}
set by_key [dict create]
foreach inst [$block getInsts] {
    dict set by_key [plain_key [$inst getName]] $inst
}
set touched [dict create]
set new_registers {}
set report [open $reports_dir/eco_place.rpt w]
# Each new register joins, on its clock, reset and scan enable pins, the leaf net of its class
# whose box of sinks, with the register in it, has the least half-perimeter. A reset or
# scan-enable leaf takes at most eight new registers, and a clock leaf that also clocks an SRAM
# takes none, since its drawn pin access is held. Taken from the nearest register, four at most a
# leaf, the leaves of the reset tree grew to 600 by 750 um and read 1.5 ns of slew at ss.
set eco(leaf_loads) 8
# A clock leaf took eight in a trial and its edge at the flops grew to 232 ps at tt, against 150,
# and with four 163 ps on leaves up to 250 um wide.
set eco(clock_leaf_loads) 4
# The block's spare clock leaves (clock_spare_leaf_*, without loads of their own) take up to this
# many new flops, as long as the estimate below keeps their edge within bounds.
set eco(spare_leaf_loads) 24
# A clock leaf takes a new flop only while its estimated load keeps the edge at its driver under
# this slew at tt, in ps. The load is the sinks' pin capacitance at the corner loaded here and the
# wire of the sinks' rectilinear spanning tree at the capacitance per um below. Run eco1 read its
# clock leaves with sign-off's extraction at tt: the driver's edge followed the net's load on a
# line of each master (intercept in ps, slope in ps per fF; the largest residue 1.1 ps over 469
# leaves), and the wire held 0.11 to 0.23 fF per um of that tree. There, four new flops on a
# leaf that no budget held took a clkbuf_4 from under 90 ps to 158 ps. On eight clkbuf_4 leaves
# of a later layout the estimate at the flops' final places read 5 to 33 ps above sign-off.
# Release 1.4 sizes the leaves down (274 clkbuf_8, 140 clkbuf_4, 51 clkbuf_16). The lines below
# are fitted on the release 1.5 block by scripts/clock_leaf_fit.tcl: 510 leaves, 203 clkbuf_8,
# 148 clkbuf_4 and 159 clkbuf_16, largest residue 4.3 ps on a clkbuf_4 leaf behind a clock gate
# and 1.7 ps otherwise; the wire held 0.058 to 0.254 fF per um of spanning tree, median 0.145. Its ECO layout
# read 146.6 ps at sign-off on a clkbuf_8 leaf estimated at 145 ps, whose box a moved flop took
# from 89 to 270 um of tree. An aim of 140 ps moved 21 flops up to 571 um, and their nets left the
# route ECO with 182 pins over a limit, more buffers and less setup slack, so the aim stays.
set eco(clock_leaf_slew) 145
set eco(clock_wire_cap) 0.19
# leaves whose nearest free places a flop that must move compares; on the release 1.4 block, whose
# leaves are sized down, 41 of the 101 new flops found no room among the 12 nearest
set eco(clock_move_choices) 40
set eco(clock_leaf_fit) {
    sky130_fd_sc_hd__clkbuf_4 {20.9 2.66}
    sky130_fd_sc_hd__clkbuf_8 {18.3 1.60}
    sky130_fd_sc_hd__clkbuf_16 {22.3 0.95}
}
# Beyond this half-perimeter, or where no leaf in reach has room, a new flop moves to the leaf
# with room whose box lies nearest to it, into that box. A clock leaf of its own would hang on a
# leaf net, which then runs from the root to a buffer and so is trunk, to be routed on met3 and
# met4 alone; the register file's flops and their pins are on met1.
set eco(clock_leaf_span) 150
set far_pins {}
# Where no reset or scan-enable leaf would stay within this half-perimeter, the new registers
# nearby get a leaf of their own: a copy of the nearest leaf's driver on that driver's input net,
# so that the tree keeps its depth.
set eco(leaf_span) 300
set eco(own_leaf_reach) 120
set eco(own_leaf_loads) 12
set leaf_box [dict create]
set added_loads [dict create]
proc box_of {net} {
    global leaf_box
    if {![dict exists $leaf_box $net]} {
        set x0 1e18
        set y0 1e18
        set x1 -1e18
        set y1 -1e18
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
        dict set leaf_box $net [list $x0 $y0 $x1 $y1]
    }
    return [dict get $leaf_box $net]
}
proc growth {net x y} {
    lassign [box_of $net] x0 y0 x1 y1
    return [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y) - ($x1 - $x0) - ($y1 - $y0)}]
}

# the largest capacitance of an input pin among the loaded libraries, in fF
set pin_caps [dict create]
proc pin_cap {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
        set cap ""
        foreach port [get_lib_pins -quiet $key] {
            set value [get_property $port capacitance]
            if {$cap eq "" || $value > $cap} {
                set cap $value
            }
        }
        if {$cap eq ""} {
            fail "no library pin $key for the clock leaf estimate"
        }
        dict set pin_caps $key [expr {$cap * 1000.0}]
    }
    return [dict get $pin_caps $key]
}

# rectilinear spanning tree over points, in um
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set reach [lrepeat $count Inf]
    set joined [lrepeat $count 0]
    lset joined 0 1
    set last 0
    set total 0.0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $last] lx ly
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $joined $i]} {
                continue
            }
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $lx) + abs($y - $ly)}]
            if {$distance < [lindex $reach $i]} {
                lset reach $i $distance
            }
            if {$best < 0 || [lindex $reach $i] < [lindex $reach $best]} {
                set best $i
            }
        }
        lset joined $best 1
        set total [expr {$total + [lindex $reach $best]}]
        set last $best
    }
    return [microns $total]
}

# the edge at a clock leaf's driver, in ps, with one more flop's pin at x y unless extra is empty
proc leaf_slew {net extra x y} {
    global eco
    set driver ""
    set points {}
    set load 0.0
    if {$extra ne ""} {
        set points [list [list $x $y]]
        set load [pin_cap $extra]
    }
    foreach iterm [$net getITerms] {
        lappend points [center [$iterm getInst]]
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } else {
            set load [expr {$load + [pin_cap $iterm]}]
        }
    }
    if {$driver eq "" || ![dict exists $eco(clock_leaf_fit) [$driver getName]]} {
        fail "no slew line for the driver of the clock leaf [$net getName]"
    }
    lassign [dict get $eco(clock_leaf_fit) [$driver getName]] intercept slope
    set load [expr {$load + $eco(clock_wire_cap) * [spanning_length $points]}]
    return [expr {$intercept + $slope * $load}]
}

# Free places in the rows, so that a flop that moves to a clock leaf lands where legalisation
# leaves it: on a row, on the site grid, clear of every cell with both cells' padding, of the
# channels and of the macros with their halo. Moved into a leaf's box and legalised from there,
# flops went up to 207 um further, since the register file's rows are full.
proc padding_of {master site_width} {
    global rule
    set name [$master getName]
    set pad 0
    if {$name in $rule(padded_masters)} {
        set pad [expr {$rule(padding_sites) * $site_width}]
    }
    if {$name in $rule(npc_edge_masters)} {
        set pad [expr {max($pad, $site_width)}]
    }
    return $pad
}
proc row_occupancy {} {
    global blocked occupied rows_by_y site_width
    set block [ord::get_db_block]
    set occupied [dict create]
    set rows_by_y [dict create]
    set row_height 0
    set first_row Inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set first_row [expr {min($first_row, [$box yMin])}]
    }
    # the rows that a box from y0 to y1 covers
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set pad [padding_of [$inst getMaster] $site_width]
            lappend spans [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
        }
    }
    foreach box [concat $spans $blocked] {
        lassign $box x0 y0 x1 y1
        set y [expr {$first_row + max(0, int(floor(($y0 - $first_row) / double($row_height)))) * $row_height}]
        for {} {$y < $y1} {incr y $row_height} {
            if {$y + $row_height > $y0 && [dict exists $rows_by_y $y]} {
                dict lappend occupied $y [list $x0 $x1]
            }
        }
    }
}
# the free place for a master nearest to x y (its centre), as the lower left corner; take marks it
# as taken
proc free_spot {master x y take} {
    global occupied rows_by_y site_width
    set width [$master getWidth]
    set height [$master getHeight]
    set pad [padding_of $master $site_width]
    set best ""
    set order [lsort -real -index 0 [lmap row_y [dict keys $rows_by_y] {list [expr {abs($row_y + $height / 2.0 - $y)}] $row_y}]]
    foreach item $order {
        lassign $item dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
        foreach span [dict get $rows_by_y $row_y] {
            lassign $span row_x0 row_x1
            # gaps between the taken spans of this row
            set from $row_x0
            foreach item [concat $taken [list [list $row_x1 $row_x1]]] {
                lassign $item t0 t1
                set lo [expr {$from + $pad}]
                set hi [expr {min($t0, $row_x1) - $pad - $width}]
                if {$hi >= $lo} {
                    set want [expr {round($x - $width / 2.0)}]
                    set cx [expr {min(max($want, $lo), $hi)}]
                    # on the site grid of the row
                    set cx [expr {$row_x0 + int(ceil(($cx - $row_x0) / double($site_width))) * $site_width}]
                    if {$cx > $hi} {
                        set cx [expr {$cx - $site_width}]
                    }
                    if {$cx >= $lo} {
                        set distance [expr {$dy + abs($cx + $width / 2.0 - $x)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $cx $row_y]
                        }
                    }
                }
                set from [expr {max($from, $t1)}]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best distance cx row_y
    if {$take} {
        dict lappend occupied $row_y [list [expr {$cx - $pad}] [expr {$cx + $width + $pad}]]
    }
    return [list $cx $row_y]
}

# A new flop's clock leaf: the leaf of its class with the least half-perimeter that has room
# for it where it stands, within the span; else it moves to the free place nearest to the box of
# the nearest leaf that has room for it there.
proc attach_clock {inst class} {
    global eco added_loads class_members report relocated leaf_box spare_leaves
    lassign [center $inst] x y
    set candidates [dict create]
    foreach other $class_members($class) {
        set net [[$other findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict set candidates $net $eco(clock_leaf_loads)
        }
    }
    # the spare leaves on the class's clock
    set source [clock_source [[lindex $class_members($class) 0] findITerm CLK]]
    foreach spare $spare_leaves {
        if {[clock_source [$spare findITerm A]] eq $source} {
            dict set candidates [[$spare findITerm X] getNet] $eco(spare_leaf_loads)
        }
    }
    set open {}
    dict for {net room} $candidates {
        set added [expr {[dict exists $added_loads $net] ? [dict get $added_loads $net] : 0}]
        if {$added >= $room} {
            continue
        }
        if {[llength [lmap iterm [$net getITerms] {expr {[is_macro [$iterm getInst]] ? $iterm : [continue]}}]] > 0} {
            continue
        }
        lassign [box_of $net] x0 y0 x1 y1
        set cost [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
        lappend open [list $cost [growth $net $x $y] $net]
    }
    set best ""
    foreach item [lsort -real -index 0 $open] {
        if {[lindex $item 0] > [dbu $eco(clock_leaf_span)]} {
            break
        }
        if {[leaf_slew [lindex $item 2] [$inst findITerm CLK] $x $y] <= $eco(clock_leaf_slew)} {
            set best $item
            break
        }
    }
    if {$best eq ""} {
        # of the nearest leaves' boxes, the free place with room on its leaf that is nearest to
        # the flop
        set master [$inst getMaster]
        set move ""
        foreach item [lrange [lsort -real -index 1 $open] 0 $eco(clock_move_choices)-1] {
            lassign $item cost distance net
            lassign [box_of $net] x0 y0 x1 y1
            set spot [free_spot $master [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}] 0]
            if {$spot eq ""} {
                continue
            }
            lassign $spot px py
            set cx [expr {$px + [$master getWidth] / 2.0}]
            set cy [expr {$py + [$master getHeight] / 2.0}]
            set way [expr {abs($cx - $x) + abs($cy - $y)}]
            if {($move eq "" || $way < [lindex $move 0])
                    && [leaf_slew $net [$inst findITerm CLK] $cx $cy] <= $eco(clock_leaf_slew)} {
                set move [list $way $net $px $py $cx $cy]
            }
        }
        if {$move ne ""} {
            lassign $move way net px py cx cy
            free_spot $master $cx $cy 1
            $inst setLocation $px $py
            incr relocated
            puts $report "register [$inst getName] moved [format %.1f [microns $way]] um to a free place by [$net getName]"
            set x $cx
            set y $cy
            lassign [box_of $net] x0 y0 x1 y1
            set best [list [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}] 0 $net]
        }
    }
    if {$best eq ""} {
        fail "no clock leaf with room for [$inst getName]"
    }
    set net [lindex $best 2]
    set slew [leaf_slew $net [$inst findITerm CLK] $x $y]
    join_net [$inst findITerm CLK] $net
    dict incr added_loads $net
    lassign [box_of $net] x0 y0 x1 y1
    dict set leaf_box $net [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    puts $report "register [$inst getName] CLK on [$net getName], box of [format %.1f [microns [lindex $best 0]]] um (estimated edge [format %.0f $slew] ps)"
    return $net
}

dict for {index members} $eco_classes {
    set class_members($index) [lmap other $members {dict get $by_key [plain_key $other]}]
}
set spare_leaves [lmap inst [$block getInsts] {expr {[string match clock_spare_leaf_* [$inst getName]] ? $inst : [continue]}}]
puts $report "spare clock leaves of the block: [llength $spare_leaves]"
set relocated 0
set clock_joined {}
set flop_class [dict create]
row_occupancy
foreach entry $eco_registers {
    lassign $entry name master_name connections resets classes
    lassign $classes clock_class reset_class
    set inst [dict get $by_key [plain_key $name]]
    foreach pin [concat CLK SCE $resets] {
        lassign [center $inst] x y
        set class [expr {$pin eq "CLK" ? $clock_class : $reset_class}]
        set candidates [dict create]
        foreach other $class_members($class) {
            set net [[$other findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set candidates $net 1
            }
        }
        if {$pin eq "CLK"} {
            set net [attach_clock $inst $class]
            lappend clock_joined $inst
            dict set flop_class $inst $class
            continue
        }
        set open {}
        foreach net [dict keys $candidates] {
            set added [expr {[dict exists $added_loads $net] ? [dict get $added_loads $net] : 0}]
            if {$added >= $eco(leaf_loads)} {
                continue
            }
            lassign [box_of $net] x0 y0 x1 y1
            set cost [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
            lappend open [list $cost [growth $net $x $y] $net]
        }
        set best [lindex [lsort -real -index 0 $open] 0]
        if {$best eq ""} {
            fail "no leaf net with room for $pin of [$inst getName]"
        }
        set net [lindex $best 2]
        if {[lindex $best 0] > [dbu $eco(leaf_span)]} {
            lappend far_pins [list $inst $pin $net]
            continue
        }
        join_net [$inst findITerm $pin] $net
        dict incr added_loads $net
        lassign [box_of $net] x0 y0 x1 y1
        dict set leaf_box $net [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        puts $report "register [$inst getName] $pin on [$net getName], box of [format %.1f [microns [lindex $best 0]]] um, grown by [format %.1f [microns [lindex $best 1]]] um"
    }
    lappend new_registers $inst
}
puts $report "registers moved to a clock leaf: $relocated"

# own leaves for the registers that no leaf could take
proc parent_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}
set own_leaves 0
while {[llength $far_pins] > 0} {
    lassign [lindex $far_pins 0] seed pin nearest
    lassign [center $seed] sx sy
    set driver ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        fail "the leaf [$nearest getName] has no repeater to copy"
    }
    # clock pins never come here: their flops move to a leaf instead
    if {$pin eq "CLK"} {
        fail "a clock pin of [$seed getName] was left for a leaf of its own"
    }
    set parent [[$driver findITerm A] getNet]
    set leaf_master [$driver getMaster]
    set group {}
    set rest {}
    foreach item $far_pins {
        lassign $item inst other_pin other_net
        lassign [center $inst] x y
        set other_parent [parent_of $other_net]
        if {$other_pin eq $pin && $other_parent eq $parent && [llength $group] < $eco(own_leaf_loads)
                && abs($x - $sx) + abs($y - $sy) <= [dbu $eco(own_leaf_reach)]} {
            lappend group $inst
        } else {
            lappend rest $item
        }
    }
    set far_pins $rest
    incr own_leaves
    set name "[unit_of $seed]eco1_leaf_$own_leaves"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_output"]
    join_net [$leaf findITerm A] $parent
    [$leaf findITerm [expr {[$leaf findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
    set xs 0.0
    set ys 0.0
    foreach inst $group {
        [$inst findITerm $pin] connect $net
        lassign [center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    $leaf setLocation [expr {round($xs / [llength $group])}] [expr {round($ys / [llength $group])}]
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    $net setDoNotTouch 1
    dict set touched [$net getName] 1
    puts $report "leaf $name ([$leaf_master getName]) on [$parent getName], for $pin of [llength $group] registers"
}
puts $report "own leaves: $own_leaves"

# scan chains as they stand, each flop's scan input traced back through buffers
proc scan_pin {inst} {
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL" && [string match scan_lockup_* [$inst getName]]} {
        set pin [$inst findITerm D]
    }
    return $pin
}
proc is_repeater {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return [expr {[lsort $pins] in {{A X} {A Y}}}]
}
proc scan_source {inst} {
    set net [[scan_pin $inst] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                return [list port [$port getName]]
            }
            return ""
        }
        set source [$driver getInst]
        if {[is_repeater $source]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        return [list inst $source]
    }
    return ""
}
set next [dict create]
set first [dict create]
set is_new [dict create]
foreach inst $new_registers {
    dict set is_new $inst 1
}
foreach inst [$block getInsts] {
    if {[scan_pin $inst] eq "NULL" || [dict exists $is_new $inst]} {
        continue
    }
    set source [scan_source $inst]
    if {$source eq ""} {
        fail "scan input of [$inst getName] is not driven"
    }
    lassign $source kind value
    if {$kind eq "port"} {
        dict set first $value $inst
    } else {
        dict set next $value $inst
    }
}
set chains $scan(chains)
for {set c 0} {$c < $chains} {incr c} {
    set inst [dict get $first "scan_in\[$c\]"]
    set order($c) {}
    while {1} {
        lappend order($c) $inst
        if {![dict exists $next $inst]} {
            break
        }
        set inst [dict get $next $inst]
    }
}
proc flop_count {list} {
    set count 0
    foreach inst $list {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
    lappend lengths [flop_count $order($c)]
    set chain_head($c) [lindex $order($c) 0]
    set chain_tail($c) [lindex $order($c) end]
}

# The chain links change by rotating the nets on scan inputs, so that each link keeps the
# buffers it has and no net is made. A link from A to B is the net on B's scan input.
set clk_flops [dict create]
proc is_clk_flop {inst} {
    global clk_flops
    if {![dict exists $clk_flops $inst]} {
        dict set clk_flops $inst [expr {[$inst findITerm SCD] ne "NULL" && [clock_source [$inst findITerm CLK]] eq "clk"}]
    }
    return [dict get $clk_flops $inst]
}
proc rotate {pins} {
    global touched
    set nets [lmap pin $pins {$pin getNet}]
    foreach pin $pins {
        $pin disconnect
    }
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
        set net [lindex $nets [expr {($i + $count - 1) % $count}]]
        join_net [lindex $pins $i] $net
    }
}

# each new flop behind the nearest clk flop whose follower is a clk flop too
set position [dict create]
proc spot {inst} {
    global position
    if {![dict exists $position $inst]} {
        dict set position $inst [center $inst]
    }
    return [dict get $position $inst]
}
proc distance {a b} {
    lassign [spot $a] ax ay
    lassign [spot $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach inst $new_registers {
    set best ""
    for {set c 0} {$c < $chains} {incr c} {
        set list $order($c)
        for {set i 0} {$i < [llength $list] - 1} {incr i} {
            set previous [lindex $list $i]
            set follower [lindex $list [expr {$i + 1}]]
            if {![is_clk_flop $previous] || ![is_clk_flop $follower]} {
                continue
            }
            set cost [distance $inst $previous]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $c $i]
            }
        }
    }
    lassign $best cost c i
    set follower [lindex $order($c) [expr {$i + 1}]]
    # the new flop takes the follower's link, and the follower the new flop's Q
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $q
    }
    set link [[$follower findITerm SCD] getNet]
    [$follower findITerm SCD] disconnect
    join_net [$inst findITerm SCD] $link
    join_net [$follower findITerm SCD] $q
    set order($c) [linsert $order($c) [expr {$i + 1}] $inst]
    puts $report "scan [$inst getName] chain $c after [[lindex $order($c) $i] getName]"
}
set inserted_lengths {}
for {set c 0} {$c < $chains} {incr c} {
    lappend inserted_lengths [flop_count $order($c)]
}

# Balance: the surplus east of each boundary between neighbouring chains crosses it as one run
# of consecutive clk flops, taken out of one chain and put between two consecutive clk flops of
# the other where the three new links are shortest. The chains lie west to east in index order.
set total [tcl::mathop::+ {*}$inserted_lengths]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set ranked [lsort -integer -decreasing -indices $inserted_lengths]
foreach c $ranked {
    set balanced($c) [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
}
set moved_runs 0
for {set c [expr {$chains - 1}]} {$c > 0} {incr c -1} {
    set surplus 0
    for {set k $c} {$k < $chains} {incr k} {
        incr surplus [expr {[flop_count $order($k)] - $balanced($k)}]
    }
    if {$surplus == 0} {
        continue
    }
    if {$surplus > 0} {
        set donor $c
        set receiver [expr {$c - 1}]
        set count $surplus
    } else {
        set donor [expr {$c - 1}]
        set receiver $c
        set count [expr {-$surplus}]
    }
    set from $order($donor)
    set into $order($receiver)
    set best ""
    for {set i 1} {$i + $count < [llength $from]} {incr i} {
        set usable 1
        for {set k $i} {$k < $i + $count} {incr k} {
            if {![is_clk_flop [lindex $from $k]]} {
                set usable 0
                break
            }
        }
        if {!$usable || ![is_clk_flop [lindex $from [expr {$i - 1}]]] || ![is_clk_flop [lindex $from [expr {$i + $count}]]]} {
            continue
        }
        set head [lindex $from $i]
        set tail [lindex $from [expr {$i + $count - 1}]]
        set closing [distance [lindex $from [expr {$i - 1}]] [lindex $from [expr {$i + $count}]]]
        for {set j 0} {$j < [llength $into] - 1} {incr j} {
            set previous [lindex $into $j]
            set follower [lindex $into [expr {$j + 1}]]
            if {![is_clk_flop $previous] || ![is_clk_flop $follower]} {
                continue
            }
            set cost [expr {$closing + [distance $previous $head] + [distance $tail $follower]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $i $j]
            }
        }
    }
    if {$best eq ""} {
        fail "no run of $count clk flops can move from chain $donor to chain $receiver"
    }
    lassign $best cost i j
    set head [lindex $from $i]
    set after [lindex $from [expr {$i + $count}]]
    set follower [lindex $into [expr {$j + 1}]]
    # links: previous -> head, tail -> follower, before the run -> after it
    rotate [list [$head findITerm SCD] [$after findITerm SCD] [$follower findITerm SCD]]
    set run [lrange $from $i [expr {$i + $count - 1}]]
    set order($donor) [lreplace $from $i [expr {$i + $count - 1}]]
    set order($receiver) [linsert $into [expr {$j + 1}] {*}$run]
    incr moved_runs
    puts $report "scan run of $count flops from chain $donor to chain $receiver, links [format %.1f [microns $cost]] um in all"
}
set final_lengths {}
for {set c 0} {$c < $chains} {incr c} {
    lappend final_lengths [flop_count $order($c)]
}
if {[tcl::mathfunc::max {*}$final_lengths] - [tcl::mathfunc::min {*}$final_lengths] > 1} {
    fail "scan chains left unbalanced: $final_lengths"
}
for {set c 0} {$c < $chains} {incr c} {
    if {[lindex $order($c) 0] ne $chain_head($c) || [lindex $order($c) end] ne $chain_tail($c)} {
        fail "chain $c has another first or last element than before"
    }
}
# chains as stitched now, in the form of the first stitching's report
set scan_report [open $reports_dir/scan_chains.rpt w]
for {set c 0} {$c < $chains} {incr c} {
    set latch ""
    set behind 0
    set flops [lmap inst $order($c) {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
    foreach inst $order($c) {
        if {[$inst findITerm SCD] eq "NULL"} {
            set latch $inst
        } elseif {$latch ne ""} {
            incr behind
        }
    }
    puts $scan_report "chain $c: [llength $flops] flops ($behind pclk behind [expr {$latch eq "" ? "no latch" : [$latch getName]}]), from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $scan_report
puts $report "new cells placed: [llength $new_cells], largest move from the starting place [format %.1f [microns $moved]] um, mean [format %.1f [expr {[microns $displacement] / max(1, [llength $new_cells])}]] um"
puts $report "new cells in the channels: $in_channels"
puts $report "scan chain lengths before: $lengths"
puts $report "scan chain lengths with the new flops: $inserted_lengths"
puts $report "scan chain lengths after balancing by $moved_runs runs: $final_lengths"
close $report

# Repair of the new cells' nets on placement parasitics, as the block's own placement had it. The
# base cells and the nets among them alone are dont_touch meanwhile, so that only new cells are
# sized and only the new cells' nets get buffers; the new cells are legalised again with the base
# cells locked.
set held_cells {}
dict for {inst status} $fixed {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    # repair also moves cells off the rails that sag most
    $inst setPlacementStatus LOCKED
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} {
        continue
    }
    set base_only 1
    foreach iterm [$net getITerms] {
        if {![dict exists $fixed [$iterm getInst]]} {
            set base_only 0
            break
        }
    }
    if {$base_only} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
# The repair rebuilds no cones and moves no cells: on the release 1.5 block its rebuilt cones
# took 338 more cells that legalisation spread over 500 um of the crossbar's strip, whose vertical
# tracks then ran 2,000 and more over at the ECO's global route.
repair_timing -setup -setup_margin $repair(tree_setup_margin) -skip_remap -skip_cell_moves
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $fixed $inst]} {
        lappend new_cells $inst
    }
}
dict for {inst status} $fixed {
    $inst setPlacementStatus LOCKED
}
set hard {}
foreach box $channels {
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pad_cells
detailed_placement

# Each clock leaf that took new flops is judged again by the same estimate at the flops' places
# after legalisation, which moves them. A leaf over the bound gives up the new flop farthest from
# its driver, which takes another leaf by the same rule, and the new cells are legalised again.
proc clock_leaves {} {
    global added_loads flop_class
    set leaves [dict create]
    dict for {inst class} $flop_class {
        dict set leaves [[$inst findITerm CLK] getNet] 1
    }
    return [dict keys $leaves]
}
set report [open $reports_dir/eco_place.rpt a]
set leaf_moves 0
for {set pass 0} {$pass < 60} {incr pass} {
    set worst ""
    foreach net [clock_leaves] {
        set slew [leaf_slew $net "" 0 0]
        if {$slew > $eco(clock_leaf_slew) && ($worst eq "" || $slew > [lindex $worst 0])} {
            set worst [list $slew $net]
        }
    }
    if {$worst eq ""} {
        break
    }
    lassign $worst slew net
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [center $driver] dx dy
    set far ""
    dict for {inst class} $flop_class {
        if {[[$inst findITerm CLK] getNet] eq $net} {
            lassign [center $inst] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$far eq "" || $distance > [lindex $far 0]} {
                set far [list $distance $inst]
            }
        }
    }
    set inst [lindex $far 1]
    puts $report "leaf [$net getName] at [format %.0f $slew] ps after legalisation gives up [$inst getName]"
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $net setDoNotTouch $held
    dict set added_loads $net [expr {max($eco(clock_leaf_loads), $eco(spare_leaf_loads))}]
    dict unset leaf_box $net
    row_occupancy
    attach_clock $inst [dict get $flop_class $inst]
    detailed_placement
    incr leaf_moves
}
puts $report "clock leaves judged again after legalisation: $leaf_moves flops moved to another leaf"
foreach net [lsort [lmap net [clock_leaves] {$net getName}]] {
    puts $report "clock leaf $net: estimated edge [format %.0f [leaf_slew [$block findNet $net] {} 0 0]] ps"
}
close $report
foreach net [clock_leaves] {
    if {[leaf_slew $net "" 0 0] > $eco(clock_leaf_slew)} {
        fail "the clock leaf [$net getName] stays over $eco(clock_leaf_slew) ps by the estimate after $leaf_moves moves"
    }
}

foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}
dict for {inst status} $fixed {
    $inst setPlacementStatus $status
}
check_placement -verbose
estimate_parasitics -placement
set report [open $reports_dir/eco_place.rpt a]
puts $report "after repair: [llength $new_cells] new cells, worst setup slack [format %.3f [sta::worst_slack_cmd max]] ns on placement parasitics at $kit(corner)"
close $report

set target [open $results_dir/e2_cells.txt w]
puts $target [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $target
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set target [open $results_dir/e2_nets.txt w]
puts $target [join [lsort [dict keys $touched]] \n]
close $target

write_stage e2_place
