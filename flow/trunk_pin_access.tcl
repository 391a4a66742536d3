# The router reached the trunk's pins through a via2 beside the pin and a jog on met2. Every pin
# of a trunk buffer or clock gate therefore gets a stack of the kit's vias up to a pad on the met3
# track over it, drawn as fixed wiring of its net, and checked at once.

source [file join [file dirname [info script]] access_shapes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]

# kit rules
set pad_layer [$tech findLayer [lindex $rule(clock_trunk_layers) 0]]
if {$pad_layer eq "NULL" || [$pad_layer getDirection] ne "HORIZONTAL"} {
    fail "[lindex $rule(clock_trunk_layers) 0] is not a horizontal routing layer"
}
set level [$pad_layer getRoutingLevel]
set track_grid [$block findTrackGrid $pad_layer]
if {$track_grid eq "NULL"} {
    fail "no [$pad_layer getName] tracks in the block"
}
set track_ys [lsort -integer -unique [$track_grid getGridY]]

# default vias for each cut below the pad layer, one of each set of pads
set cuts [default_vias $tech $level]

# The trunk-layer check takes a shape below met3 as pin access when it lies within its pin widened
# by the widest met1 or met2 pad less the li1 contact, so the stacks keep to the same widening.
set widening [pin_widening $tech]
if {$widening eq ""} {
    fail "the technology has no met1 or met2 via pads over an mcon contact"
}

# trunk masters, as the kit step chose the track offset for them
set trunk_masters [lsort -unique [concat $cts(buffers) $cts(trunk_buffer) $cts(balance_buffer) $cts(macro_leaf_buffer) $cts(delay_buffer)]]
proc trunk_master {master} {
    global trunk_masters
    return [expr {[$master getName] in $trunk_masters || [$master findMTerm GCLK] ne "NULL"}]
}

proc widen {rects by} {
    return [lmap rect $rects {lassign $rect x0 y0 x1 y1; list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]}]
}

proc box_inside {box rects} {
    lassign $box x0 y0 x1 y1
    foreach rect $rects {
        lassign $rect a b c d
        if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} {
            return 1
        }
    }
    return 0
}

# Shapes of a stack below the pad layer, each as {layer box}. The vias below the last stand at
# height y + lift, the last at y on the track, and their common layer joins them.
proc stack_shapes_at {stack x y lift} {
    set shapes {}
    set last [expr {[llength $stack] - 1}]
    set index 0
    foreach via $stack {
        lappend shapes {*}[via_shapes $via $x [expr {$index < $last ? $y + $lift : $y}]]
        incr index
    }
    return $shapes
}

# x spans where every pad of the stack below the pad layer lies inside the widened pin and the li1
# contact inside the pin itself, and the lifted vias overlap the last on their common layer
proc stack_spans {stack y lift exact widened} {
    global level
    if {$lift != 0} {
        set join [[lindex $stack end] getBottomLayer]
        set boxes [lmap item [stack_shapes_at $stack 0 0 $lift] {expr {[lindex $item 0] eq $join ? [lindex $item 1] : [continue]}}]
        if {[lindex $boxes 0 3] <= [lindex $boxes end 1] || [lindex $boxes 0 1] >= [lindex $boxes end 3]} {
            return {}
        }
    }
    set region {{-1000000000 1000000000}}
    foreach item [stack_shapes_at $stack 0 $y $lift] {
        lassign $item layer box
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $level} {
            continue
        }
        lassign $box px0 py0 px1 py1
        set rectangles [expr {[$layer getRoutingLevel] == 1 ? $exact : $widened}]
        set places {}
        foreach rect $rectangles {
            lassign $rect x0 y0 x1 y1
            if {$py0 >= $y0 && $py1 <= $y1 && $x0 - $px0 <= $x1 - $px1} {
                lappend places [list [expr {$x0 - $px0}] [expr {$x1 - $px1}]]
            }
        }
        set region [intersect_spans $region [merge_spans $places]]
        if {[llength $region] == 0} {
            return {}
        }
    }
    return $region
}

proc stack_combinations {from} {
    global cuts level
    if {$from >= $level} {
        return [list {}]
    }
    if {![dict exists $cuts $from]} {
        fail "the technology has no default via up from routing level $from"
    }
    set found {}
    foreach rest [stack_combinations [expr {$from + 1}]] {
        foreach via [dict get $cuts $from] {
            lappend found [concat [list $via] $rest]
        }
    }
    return $found
}

proc stack_area {stack} {
    set area 0
    foreach via $stack {
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
                incr area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            }
        }
    }
    return $area
}

# Places for the stack of one master's pin in one orientation, relative to the cell's corner,
# as {x y lift stack}, the widest margin and then the smallest pads first. The vias below the
# last leave the track only where no stack fits on it, by the least lift that does. Every row
# holds the same tracks, so one cell serves for all.
proc pin_places {iterm} {
    global level track_ys widening grid trunk_access
    set inst [$iterm getInst]
    set cell [$inst getBBox]
    set ox [$cell xMin]
    set oy [$cell yMin]
    set rects {}
    set top 0
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $level} {
            continue
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
        lappend rects [list [expr {[$rect xMin] - $ox}] [expr {[$rect yMin] - $oy}] [expr {[$rect xMax] - $ox}] [expr {[$rect yMax] - $oy}]]
    }
    if {$top != 1} {
        return {}
    }
    set exact [largest_rectangles $rects]
    set widened [largest_rectangles [widen $rects $widening]]
    set low [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
    set high [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
    set step [dbu $trunk_access(lift_step)]
    set places {}
    for {set reach 0} {[llength $places] == 0 && $reach <= [dbu $trunk_access(lift)]} {incr reach $step} {
        foreach track $track_ys {
            set y [expr {$track - $oy}]
            if {$y < $low - $widening || $y > $high + $widening} {
                continue
            }
            foreach stack [stack_combinations $top] {
                set area [stack_area $stack]
                foreach lift [lsort -unique [list $reach -$reach]] {
                    foreach span [stack_spans $stack $y $lift $exact $widened] {
                        lassign $span a b
                        set x [expr {(($a + $b) / 2 / $grid) * $grid}]
                        lappend places [list $x $y $lift $stack [expr {min($x - $a, $b - $x)}] $area]
                    }
                }
            }
        }
    }
    set places [lsort -integer -increasing -index 5 $places]
    return [lmap place [lsort -integer -decreasing -index 4 $places] {lrange $place 0 3}]
}

# trunk pins
set pins {}
set skipped [dict create]
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "trunk net $name is not in the design"
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[trunk_master $master]} {
            lappend pins $iterm
        } else {
            dict incr skipped [$master getName]
        }
    }
}
if {[llength $pins] == 0} {
    fail "no trunk buffer or clock gate pins to reach"
}

# shapes in bins of 5 um, by layer
array unset bins
array unset trunk_zones
set bin_size [dbu 5.0]
# Fixed shapes near the trunk cells on the layers of a stack: supply wiring, wiring drawn before,
# obstructions, ports and the cells' own metal. Only the parts in bins with a trunk cell are kept.
set stack_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] <= $level} {
        lappend stack_layers $layer
    }
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] < $level} {
        lappend stack_layers $layer
    }
}
# The rules that the check reads must be in the kit, because a missing one reads as zero and
# would pass every shape.
foreach layer $stack_layers {
    set name [$layer getName]
    if {[$layer getType] eq "CUT"} {
        set sides [lmap rule_item [$layer getTechLayerCutEnclosureRules] {expr {[$rule_item isBelow] ? "below" : "above"}}]
        foreach side {below above} {
            if {$side ni $sides} {
                fail "the kit has no $name enclosure $side, which the trunk pin access check reads"
            }
        }
        if {[$layer getSpacing] <= 0} {
            fail "the kit has no $name spacing, which the trunk pin access check reads"
        }
    } elseif {![$layer hasV55SpacingRules] && [$layer getSpacing] <= 0} {
        fail "the kit has no $name spacing, which the trunk pin access check reads"
    }
}
if {[$pad_layer getSpacing] <= 0} {
    fail "the kit has no [$pad_layer getName] spacing, which the trunk pin access check reads"
}
if {[$pad_layer getArea] <= 0} {
    fail "the kit has no [$pad_layer getName] least area, which the trunk pin access check reads"
}

set reach [dbu 2.0]
foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set zone [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $zone x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            set trunk_zones($bx,$by) 1
        }
    }
}

set fixed [dict create]
set count 0
proc add_fixed {kind owner layer box} {
    global fixed count trunk_zones bins bin_size stack_layers
    if {$layer ni $stack_layers} {
        return
    }
    lassign $box x0 y0 x1 y1
    set bx0 [expr {$x0 / $bin_size}]
    set by0 [expr {$y0 / $bin_size}]
    set bx1 [expr {$x1 / $bin_size}]
    set by1 [expr {$y1 / $bin_size}]
    set cover {}
    if {($bx1 - $bx0 + 1) * ($by1 - $by0 + 1) > [array size trunk_zones]} {
        foreach key [array names trunk_zones] {
            lassign [split $key ,] bx by
            if {$bx >= $bx0 && $bx <= $bx1 && $by >= $by0 && $by <= $by1} {
                lappend cover $key
            }
        }
    } else {
        for {set bx $bx0} {$bx <= $bx1} {incr bx} {
            for {set by $by0} {$by <= $by1} {incr by} {
                if {[info exists trunk_zones($bx,$by)]} {
                    lappend cover $bx,$by
                }
            }
        }
    }
    if {[llength $cover] == 0} {
        return
    }
    set id fixed[incr count]
    dict set fixed $id [list $kind $owner $layer $box]
    foreach key $cover {
        lappend bins([$layer getName],$key) $id
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach shape [via_shapes $via {*}[$sbox getViaXY]] {
                    add_fixed supply [$net getName] {*}$shape
                }
            } else {
                add_fixed supply [$net getName] [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getName] in $trunk_nets} {
        continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            foreach item [via_shapes [$shape getTechVia] {*}[$shape getViaXY]] {
                add_fixed wire [$net getName] {*}$item
            }
        } else {
            add_fixed wire [$net getName] [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_fixed obstruction "" [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_fixed port [$bterm getName] [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set bx [expr {[$box xMin] / $bin_size}]} {!$near && $bx <= [$box xMax] / $bin_size} {incr bx} {
        for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
            if {[info exists trunk_zones($bx,$by)]} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            add_fixed pin $owner $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || $layer ni $stack_layers} {
            continue
        }
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        add_fixed cell [$inst getName] $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

# The pad on the pad layer keeps the via's height and is lengthened to the least area, centred
# on the stack or reaching away from a neighbour that stands too close. A pad of the same net
# too close for the spacing is reached instead.
set pad_area [$pad_layer getArea]
proc pad_box {stack x y shift} {
    global pad_layer pad_area grid
    foreach item [via_shapes [lindex $stack end] $x $y] {
        lassign $item layer box
        if {$layer eq $pad_layer} {
            lassign $box x0 y0 x1 y1
        }
    }
    set height [expr {$y1 - $y0}]
    set step [expr {2 * $grid}]
    set length [expr {max($x1 - $x0, int(ceil(double($pad_area) / $height / $step)) * $step)}]
    set extra [expr {($length - ($x1 - $x0)) / 2}]
    set centre [expr {($x0 + $x1) / 2 + $shift * $extra}]
    return [list [expr {$centre - $length / 2}] $y0 [expr {$centre + $length / 2}] $y1]
}

proc joined_pad {pad owner} {
    global drawn_items pad_layer
    lassign $pad x0 y0 x1 y1
    set need [$pad_layer getSpacing]
    foreach id [bin_near drawn_[$pad_layer getName] $pad $need] {
        lassign [dict get $drawn_items $id] other_owner - other
        lassign $other ox0 oy0 ox1 oy1
        if {$other_owner eq $owner && $oy0 == $y0 && $oy1 == $y1 && [box_gap $pad $other] < $need} {
            set x0 [expr {min($x0, $ox0)}]
            set x1 [expr {max($x1, $ox1)}]
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# shapes of a stack placed at x y with its pad, each as {layer box}
proc stack_shapes {stack x y lift pad} {
    global pad_layer
    set shapes [stack_shapes_at $stack $x $y $lift]
    lappend shapes [list $pad_layer $pad]
    return $shapes
}

# two shapes of one net joined by a third that overlaps both
proc bridged {layer a b owner} {
    global drawn_items
    foreach id [bin_near drawn_[$layer getName] $a 0] {
        lassign [dict get $drawn_items $id] other_owner - box
        if {$other_owner eq $owner && [box_gap $box $a] < 0 && [box_gap $box $b] < 0} {
            return 1
        }
    }
    return 0
}

# faults of one shape against the fixed shapes and the stacks placed so far: another net's shape
# or a cut closer than the rule, or a shape of the same net that neither touches nor keeps it
proc shape_faults {layer box owner {skip ""}} {
    global fixed drawn_items
    set faults {}
    set name [$layer getName]
    foreach id [concat [bin_near $name $box [dbu 1.0]] [bin_near drawn_$name $box [dbu 1.0]]] {
        if {$id eq $skip} {
            continue
        }
        if {[string match fixed* $id]} {
            if {![dict exists $fixed $id]} {
                continue
            }
            lassign [dict get $fixed $id] kind other_owner - other_box
            set label "$kind $other_owner"
        } else {
            lassign [dict get $drawn_items $id] other_owner - other_box
            set label "$other_owner"
        }
        set gap [box_gap $box $other_box]
        set need [required_spacing $layer $box $other_box]
        if {$other_owner eq $owner && ([$layer getType] ne "CUT" || $gap >= 0) && ($gap <= 0 || $gap >= $need)} {
            continue
        }
        if {$other_owner eq $owner && [$layer getType] ne "CUT" && [bridged $layer $box $other_box $owner]} {
            continue
        }
        if {$other_owner ne $owner && $gap >= $need} {
            continue
        }
        lappend faults [format "%s %s at %s and %s at %s: %.3f um, rule %.3f um" $owner $name [where $box] [string trim $label] [where $other_box] \
            [microns [expr {max($gap, 0)}]] [microns $need]]
    }
    return $faults
}

# A pin takes the best place whose stack and pad keep their spacing to everything near, trying
# the pad centred first and then reaching either way.
set drawn_items [dict create]
set stacks {}
set crowded {}
set unserved {}
set pin_places [dict create]
set order {}
foreach iterm $pins {
    set inst [$iterm getInst]
    set key "[[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getOrient]"
    if {![dict exists $pin_places $key]} {
        dict set pin_places $key [pin_places $iterm]
    }
    set tracks [llength [lsort -unique [lmap spot [dict get $pin_places $key] {lindex $spot 1}]]]
    lappend order [list $iterm $key $tracks [[$inst getBBox] xMin]]
}

# Pins with the fewest tracks take theirs first, so that a pin with a choice of tracks gives way.
set order [lsort -integer -index 3 $order]
foreach item [lsort -integer -index 2 $order] {
    lassign $item iterm key
    set inst [$iterm getInst]
    set net_name [[$iterm getNet] getName]
    set places [dict get $pin_places $key]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[llength $places] == 0} {
        lappend unserved $name
        continue
    }
    set box [$inst getBBox]
    set chosen ""
    foreach candidate $places {
        lassign $candidate x y lift stack
        set x [expr {[$box xMin] + $x}]
        set y [expr {[$box yMin] + $y}]
        foreach shift {0 1 -1 join} {
            if {$shift eq "join"} {
                set pad [joined_pad [pad_box $stack $x $y 0] $net_name]
            } else {
                set pad [pad_box $stack $x $y $shift]
            }
            set faults {}
            foreach item [stack_shapes $stack $x $y $lift $pad] {
                lassign $item layer shape_box
                if {$layer in $stack_layers} {
                    lappend faults {*}[shape_faults $layer $shape_box $net_name]
                }
            }
            if {[llength $faults] == 0} {
                set chosen [list $x $y $lift $stack $shift $pad]
                break
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        lappend crowded $name
        lassign [lindex $places 0] x y lift stack
        set x [expr {[$box xMin] + $x}]
        set y [expr {[$box yMin] + $y}]
        set chosen [list $x $y $lift $stack 0 [pad_box $stack $x $y 0]]
    }
    lassign $chosen x y lift stack shift pad
    foreach item [stack_shapes $stack $x $y $lift $pad] {
        lassign $item layer shape_box
        set id drawn[incr count]
        dict set drawn_items $id [list $net_name $layer $shape_box]
        bin_add drawn_[$layer getName] $shape_box $id
    }
    lappend stacks [list $iterm $net_name $x $y $lift $stack $shift $pad]
}

# Stacks and pads as fixed wiring of each trunk net, so that the router keeps them where they are.
set by_net [dict create]
foreach item $stacks {
    dict lappend by_net [lindex $item 1] $item
}
set encoder [odb::dbWireEncoder]
dict for {net_name items} $by_net {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach item $items {
        lassign $item iterm - x y lift stack shift pad
        $encoder newPath [[lindex $stack 0] getBottomLayer] FIXED
        $encoder addPoint $x [expr {$y + $lift}]
        foreach via [lrange $stack 0 end-1] {
            $encoder addTechVia $via
        }
        if {$lift != 0} {
            $encoder addPoint $x $y
        }
        $encoder addTechVia [lindex $stack end]
        lassign $pad x0 y0 x1 y1
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
}

# rule check over the drawn shapes, read back from the wires
set failures 0
# pins by net, and the drawn shapes
set pin_shapes [dict create]
foreach iterm $pins {
    set exact {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
            lappend exact [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    dict lappend pin_shapes [[$iterm getNet] getName] [list [largest_rectangles $exact] [largest_rectangles [widen $exact $widening]]]
}

set drawn {}
dict for {net_name items} $by_net {
    foreach item [wire_shapes [$block findNet $net_name]] {
        lappend drawn [list $net_name {*}$item]
    }
}
set drawn_items [dict create]
array unset bins drawn_*
foreach item $drawn {
    lassign $item owner layer box
    set id drawn[incr count]
    dict set drawn_items $id $item
    bin_add drawn_[$layer getName] $box $id
}
set total [llength $stacks]
set pad_name [$pad_layer getName]

# every pin served, each pad on a track
set faults {}
foreach name $unserved {
    lappend faults "$name: no $pad_name track where a stack fits inside the pin"
}
foreach item $drawn {
    lassign $item owner layer box
    if {$layer ne $pad_layer} {
        continue
    }
    lassign $box x0 y0 x1 y1
    if {($y0 + $y1) / 2 ni $track_ys} {
        lappend faults "$owner $pad_name pad at [where $box]: off the $pad_name tracks"
    }
}
access_verdict track $faults "$total stacks" "every pin has a stack, each $pad_name pad centred on a $pad_name track"

# shapes below the pad layer within their pin
set faults {}
foreach item $drawn {
    lassign $item owner layer box
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $level} {
        continue
    }
    set inside 0
    foreach pin [dict get $pin_shapes $owner] {
        lassign $pin exact widened
        if {[box_inside $box [expr {[$layer getRoutingLevel] == 1 ? $exact : $widened}]]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend faults "$owner [$layer getName] at [where $box]: outside its pin widened by [format %.3f [microns $widening]] um"
    }
}
access_verdict pin $faults "$total stacks" "shapes below $pad_name lie within their pin widened by [format %.3f [microns $widening]] um"

# spacing to every other shape
set faults {}
foreach item $drawn {
    lassign $item owner layer box
    if {$layer in $stack_layers} {
        foreach id [bin_near drawn_[$layer getName] $box 0] {
            if {[dict get $drawn_items $id] eq $item} {
                set self $id
                break
            }
        }
        lappend faults {*}[shape_faults $layer $box $owner $self]
    }
}
access_verdict spacing [lsort -unique $faults] "$total stacks" "stacks and pads keep the kit's spacing to every other shape"

# each cut enclosed by its own net's metal, the contact by the pin itself
set faults {}
foreach item $drawn {
    lassign $item owner layer cut
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set overhangs [dict create below {0 0} above {0 0}]
    foreach rule_item [$layer getTechLayerCutEnclosureRules] {
        dict set overhangs [expr {[$rule_item isBelow] ? "below" : "above"}] [list [$rule_item getFirstOverhang] [$rule_item getSecondOverhang]]
    }
    foreach {metal side} [list [$layer getLowerLayer] below [$layer getUpperLayer] above] {
        set boxes {}
        if {[$metal getRoutingLevel] == 1} {
            foreach pin [dict get $pin_shapes $owner] {
                lappend boxes {*}[lindex $pin 0]
            }
        } else {
            foreach id [bin_near drawn_[$metal getName] $cut 0] {
                lassign [dict get $drawn_items $id] other_owner - box
                if {$other_owner eq $owner && [box_gap $box $cut] < 0} {
                    lappend boxes $box
                }
            }
        }
        if {![enclosed $cut $boxes [dict get $overhangs $side]]} {
            lappend faults "$owner [$layer getName] cut at [where $cut]: [$metal getName] overhang under [join [lmap v [dict get $overhangs $side] {format %.3f [microns $v]}] /] um"
        }
    }
}
access_verdict enclosure $faults "$total stacks" "every cut has the kit's overhang above and below, the contact on its pin"

# the largest pad of the same net over each via's pad
set faults {}
foreach item $drawn {
    lassign $item owner layer box
    if {$layer ne $pad_layer} {
        continue
    }
    set largest 0
    foreach id [bin_near drawn_[$pad_layer getName] $box 0] {
        lassign [dict get $drawn_items $id] other_owner - other
        if {$other_owner eq $owner && [box_inside $box [list $other]]} {
            lassign $other x0 y0 x1 y1
            set largest [expr {max($largest, double($x1 - $x0) * ($y1 - $y0))}]
        }
    }
    if {$largest < $pad_area} {
        lappend faults [format "%s %s pad at %s: %.4f um2" $owner $pad_name [where $box] [expr {$largest / 1e6}]]
    }
}
access_verdict area $faults "$total stacks" "$pad_name pads have the least area of [format %.3f [expr {$pad_area / 1e6}]] um2"

# report
set report [open $reports_dir/trunk_pin_access.rpt w]
puts $report "trunk pins with drawn access: $total of [llength $pins] on [llength $trunk_nets] trunk nets, $pad_name pads of [format %.3f [expr {$pad_area / 1e6}]] um2 on the $pad_name tracks"
puts $report "pins crowded out of every place: [llength $crowded], without a place: [llength $unserved]"
puts $report "cells on trunk nets left to the router: [join [lmap {master n} $skipped {format "%s %d" $master $n}] {, }]"
set table [dict create]
foreach item $stacks {
    lassign $item iterm - - - lift stack shift
    set master [string map {sky130_fd_sc_hd__ ""} [[[$iterm getInst] getMaster] getName]]
    set lifted [expr {$lift == 0 ? "" : [format " lifted %.3f um" [microns $lift]]}]
    dict incr table "$master [[$iterm getMTerm] getName] [join [lmap via $stack {$via getName}] +]$lifted, pad [dict get {0 centred 1 east -1 west join joined} $shift]"
}
puts $report [format "%-24s %6s" "master pin, vias, pad" pins]
foreach row [lsort [dict keys $table]] {
    puts $report [format "%-60s %6d" $row [dict get $table $row]]
}
foreach name [concat $crowded $unserved] {
    puts $report "  no free place: $name"
}
close $report

if {$failures > 0} {
    puts "trunk pin access: FAIL"
    fail "$failures rules failed on the drawn trunk pin access"
}
puts "trunk pin access: PASS"
