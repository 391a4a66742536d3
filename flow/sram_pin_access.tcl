# The router reaches an SRAM pin beside a reserved strip off its grid and breaks the spacing to
# the strip, so such pins get their access drawn here before routing and checked at once.

if {![info exists pin_access(pins)]} {
    set pin_access(pins) strips
}
if {![info exists pin_access(rows)]} {
    set pin_access(rows) 6
}
if {$pin_access(pins) ni {strips all}} {
    fail "pin_access(pins) is '$pin_access(pins)', not strips or all"
}

source [file join [file dirname [info script]] access_shapes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]

# kit rules
set pin_layer [$tech findLayer $rule(reserved_layer)]
set cut_layer [$pin_layer getLowerLayer]
set pad_layer [$cut_layer getLowerLayer]
if {[$pad_layer getType] ne "ROUTING" || [$pad_layer getDirection] ne "HORIZONTAL"} {
    fail "[$pad_layer getName] under $rule(reserved_layer) is not a horizontal routing layer"
}
set layers [list $pin_layer $cut_layer $pad_layer]
set pin_spacing [$pin_layer getSpacing]
set pad_spacing [$pad_layer getSpacing]
set cut_spacing [$cut_layer getSpacing]
set pin_area [$pin_layer getArea]
set pad_area [$pad_layer getArea]

set enclosure(below) {}
set enclosure(above) {}
foreach item [$cut_layer getTechLayerCutEnclosureRules] {
    set enclosure([expr {[$item isBelow] ? "below" : "above"}]) [list [$item getFirstOverhang] [$item getSecondOverhang]]
}
if {$enclosure(below) eq "" || $enclosure(above) eq ""} {
    fail "[$cut_layer getName] has no enclosure rules in the technology LEF"
}

# the default via whose pad runs along the pad layer's tracks
set via ""
foreach candidate [$tech getVias] {
    if {![$candidate isDefault] || [$candidate getBottomLayer] ne $pad_layer || [$candidate getTopLayer] ne $pin_layer} {
        continue
    }
    foreach box [$candidate getBoxes] {
        set via_box([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $via_box([$pad_layer getName]) x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
        set via $candidate
        break
    }
}
if {$via eq ""} {
    fail "no default via from [$pad_layer getName] to $rule(reserved_layer) with its pad along [$pad_layer getName]"
}
lassign $via_box([$pad_layer getName]) via_pad_x0 via_pad_y0 via_pad_x1 via_pad_y1
lassign $via_box([$pin_layer getName]) via_top_x0 via_top_y0 via_top_x1 via_top_y1
lassign $via_box([$cut_layer getName]) cut_x0 cut_y0 cut_x1 cut_y1

# The pad keeps the via's height and is lengthened to the minimum area.
set pad_half_height [expr {($via_pad_y1 - $via_pad_y0) / 2}]
set step [expr {2 * $grid}]
set pad_length [expr {max($via_pad_x1 - $via_pad_x0, int(ceil(double($pad_area) / (2 * $pad_half_height) / $step)) * $step)}]
set pad_half_length [expr {$pad_length / 2}]
set path_half [expr {[$pin_layer getWidth] / 2}]
set far_half [expr {max($pad_half_height, $via_top_y1, [$pin_layer getWidth] / 2)}]

proc pin_class {name} {
    foreach {pattern class} {clk* clock wmask* {write mask} addr* address din* {data in} dout* {data out}} {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return other
}

# shapes in bins of 5 um, by layer
set bin_size [dbu 5.0]
# pieces of a box left once the holes are taken out, merged where they line up
proc subtract_boxes {box holes} {
    lassign $box x0 y0 x1 y1
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole - hy0 - hy1
        foreach y [list $hy0 $hy1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set ys [lsort -integer -unique $ys]
    set pieces {}
    set open [dict create]
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set spans [list [list $x0 $x1]]
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 > $ya || $hy1 < $yb} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$hx1 <= $sx0 || $hx0 >= $sx1} {
                    lappend kept $span
                    continue
                }
                if {$hx0 > $sx0} {
                    lappend kept [list $sx0 $hx0]
                }
                if {$hx1 < $sx1} {
                    lappend kept [list $hx1 $sx1]
                }
            }
            set spans $kept
        }
        set next [dict create]
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $ya
            }
        }
        dict for {span start} $open {
            lappend pieces [list [lindex $span 0] $start [lindex $span 1] $ya]
        }
        set open $next
    }
    dict for {span start} $open {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $pieces
}

# SRAM pins in use on the macros' north and south edges
set near [expr {$rule(reserved_half_width) + $rule(layer_min_spacing)}]
set pins {}
set macro_shapes {}
set side_rows [dict create]
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_south [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    set halo_north [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set used [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ni $layers} {
                continue
            }
            set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend macro_shapes [list pin [expr {$net eq "NULL" ? "" : [$net getName]}] $layer $pin]
            if {!$used || $layer ne $pin_layer || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$rect yMax] == [$box yMax]} {
                set side [list $inst north [$box yMax] [expr {[$box yMax] + $halo_north}]]
            } elseif {[$rect yMin] == [$box yMin]} {
                set side [list $inst south [$box yMin] [expr {[$box yMin] - $halo_south}]]
            } else {
                continue
            }
            set on_strip [expr {[llength [reserved_strips [microns [$rect xMin]] [microns [$rect xMax]] $near]] > 0}]
            if {!$on_strip && $pin_access(pins) eq "strips"} {
                continue
            }

            # The stub covers its pin, so that the strip keeps its spacing to the pin as well.
            set width [expr {[info exists pin_access(stub_width)] ? [dbu $pin_access(stub_width)] : [$rect xMax] - [$rect xMin]}]
            dict set side_rows $side {}
            lappend pins [list $side $iterm $net $pin $on_strip $width]
        }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || $layer ni $layers} {
            continue
        }
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        lappend macro_shapes [list macro [$inst getName] $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
}
if {[llength $pins] == 0} {
    fail "no SRAM $rule(reserved_layer) pins in use to reach"
}

# landing rows: tracks of the pad layer past each halo, nearest first
set track_grid [$block findTrackGrid $pad_layer]
if {$track_grid eq "NULL"} {
    fail "no [$pad_layer getName] tracks in the block"
}
set track_ys [lsort -integer -unique [$track_grid getGridY]]
foreach side [dict keys $side_rows] {
    lassign $side inst direction edge limit
    set rows {}
    foreach y [expr {$direction eq "north" ? $track_ys : [lreverse $track_ys]}] {
        if {[llength $rows] == $pin_access(rows)} {
            break
        }
        if {($direction eq "north" && $y - $pad_half_height >= $limit) || ($direction eq "south" && $y + $pad_half_height <= $limit)} {
            lappend rows $y
        }
    }
    if {[llength $rows] == 0} {
        fail "no [$pad_layer getName] track past the $direction halo of [$inst getName]"
    }
    dict set side_rows $side $rows
}

# fixed shapes near the pin edges: supply wiring, obstructions, ports and the macros' own
set reach [expr {$pin_access(rows) * ([lindex $track_ys 1] - [lindex $track_ys 0]) + [dbu 10.0]}]
set zones {}
foreach side [dict keys $side_rows] {
    lassign $side inst direction edge
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $reach}] [expr {$edge - $reach}] [expr {[$box xMax] + $reach}] [expr {$edge + $reach}]]
}

proc zone_parts {box} {
    global zones
    lassign $box x0 y0 x1 y1
    set parts {}
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x1 >= $zx0 && $x0 <= $zx1 && $y1 >= $zy0 && $y0 <= $zy1} {
            lappend parts [list [expr {max($x0, $zx0)}] [expr {max($y0, $zy0)}] [expr {min($x1, $zx1)}] [expr {min($y1, $zy1)}]]
        }
    }
    return $parts
}

set fixed [dict create]
set count 0
proc add_fixed {kind owner layer box handle} {
    global fixed count
    set parts [zone_parts $box]
    if {[llength $parts] == 0} {
        return
    }
    set id fixed[incr count]
    dict set fixed $id [list $kind $owner $layer $box $handle]
    foreach part $parts {
        bin_add [$layer getName] $part $id
    }
}

# Supply shapes are kept with their special box, so that the straps beside a stub can be
# cut back together with the vias and pads that stand on them.
set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set outline [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[llength [zone_parts $outline]] == 0} {
                continue
            }
            set id supply[incr count]
            dict set supply $id [list $net $sbox $outline]
            foreach part [zone_parts $outline] {
                bin_add supply $part $id
            }
            if {[$sbox isVia]} {
                set via_master [$sbox getTechVia]
                if {$via_master eq "NULL"} {
                    set via_master [$sbox getBlockVia]
                }
                set shapes [via_shapes $via_master {*}[$sbox getViaXY]]
            } else {
                set shapes [list [list [$sbox getTechLayer] $outline]]
            }
            foreach shape $shapes {
                lassign $shape layer box
                if {$layer in $layers} {
                    add_fixed supply [$net getName] $layer $box $sbox
                }
            }
            lassign $outline x0 y0 x1 y1
            if {![$sbox isVia] && [$sbox getTechLayer] eq $pin_layer && $y1 - $y0 > $x1 - $x0} {
                dict set straps $id [list $net $swire $sbox $outline]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] in $layers} {
        add_fixed obstruction "" [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] in $layers} {
                add_fixed port [[$bterm getNet] getName] [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""
            }
        }
    }
}
foreach item $macro_shapes {
    add_fixed {*}$item ""
}

# A strap that runs out of a halo beside a stub is cut back, and so is every supply shape that
# stands on it there. The kept length is settled once the rows are known.
set cut_ends [dict create]
foreach pin $pins {
    lassign $pin side iterm net box - width
    lassign $box x0 - x1 -
    lassign $side - direction edge
    set cx [expr {($x0 + $x1) / 2}]
    set stub_half [expr {max($width, $via_top_x1 - $via_top_x0) / 2}]
    set span [list [expr {$cx - $stub_half - $pin_spacing}] [expr {$edge - $reach}] [expr {$cx + $stub_half + $pin_spacing}] [expr {$edge + $reach}]]
    foreach id [bin_near supply $span 0] {
        if {![dict exists $straps $id]} {
            continue
        }
        lassign [dict get $straps $id] - - - outline
        lassign $outline sx0 sy0 sx1 sy1
        if {$sx0 >= [lindex $span 2] || $sx1 <= [lindex $span 0]} {
            continue
        }
        if {($direction eq "north" && $sy0 >= $edge && $sy0 < $edge + $reach) || ($direction eq "south" && $sy1 <= $edge && $sy1 > $edge - $reach)} {
            dict set cut_ends $id $direction $side
        }
    }
}

# supply shapes on a strap that is cut back, which the rows need not avoid
set yielding [dict create]
dict for {id ends} $cut_ends {
    lassign [dict get $straps $id] net - - outline
    lassign $outline sx0 - sx1 -
    foreach end [dict keys $ends] {
        lassign [dict get $ends $end] - - edge
        set span [list $sx0 [expr {$edge - $reach}] $sx1 [expr {$edge + $reach}]]
        foreach layer $layers {
            foreach other [bin_near [$layer getName] $span 0] {
                lassign [dict get $fixed $other] kind owner - box
                lassign $box x0 - x1 -
                if {$kind eq "supply" && $owner eq [$net getName] && $x0 >= $sx0 && $x1 <= $sx1} {
                    dict set yielding $other 1
                }
            }
        }
    }
}

# Rows are taken nearest first, pin by pin along each edge, so that the pads of close
# neighbours land on different tracks.
proc row_free {pad cut net_name} {
    global pad_layer cut_layer pad_spacing cut_spacing fixed yielding placed_pads placed_cuts
    foreach key [bin_near placed_pads $pad [expr {2 * $pad_spacing}]] {
        lassign $placed_pads($key) owner box
        if {$owner ne $net_name && [box_gap $pad $box] < [required_spacing $pad_layer $pad $box]} {
            return 0
        }
    }
    foreach key [bin_near placed_cuts $cut $cut_spacing] {
        if {[box_gap $cut $placed_cuts($key)] < $cut_spacing} {
            return 0
        }
    }
    foreach id [bin_near [$pad_layer getName] $pad [expr {2 * $pad_spacing}]] {
        lassign [dict get $fixed $id] kind owner - box
        if {![dict exists $yielding $id] && $owner ne $net_name && [box_gap $pad $box] < [required_spacing $pad_layer $pad $box]} {
            return 0
        }
    }
    foreach id [bin_near [$cut_layer getName] $cut $cut_spacing] {
        lassign [dict get $fixed $id] kind owner - box
        if {![dict exists $yielding $id] && [box_gap $cut $box] < $cut_spacing} {
            return 0
        }
    }
    return 1
}

set stubs {}
set unplaced {}
foreach pin [lsort -command {apply {{a b} {expr {[lindex $a 3 0] - [lindex $b 3 0]}}}} $pins] {
    lassign $pin side iterm net box on_strip width
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set inner [expr {[lindex $side 1] eq "north" ? $y0 : $y1}]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set row 0
    set chosen ""
    foreach y [dict get $side_rows $side] {
        set pad [list [expr {$cx - $pad_half_length}] [expr {$y - $pad_half_height}] [expr {$cx + $pad_half_length}] [expr {$y + $pad_half_height}]]
        set cut [list [expr {$cx + $cut_x0}] [expr {$y + $cut_y0}] [expr {$cx + $cut_x1}] [expr {$y + $cut_y1}]]
        if {[row_free $pad $cut [$net getName]]} {
            set chosen $y
            break
        }
        incr row
    }
    if {$chosen eq ""} {
        lappend unplaced $name
        continue
    }
    set key [llength $stubs]
    set placed_pads($key) [list [$net getName] $pad]
    set placed_cuts($key) $cut
    bin_add placed_pads $pad $key
    bin_add placed_cuts $cut $key
    lappend stubs [list $net $name $side $cx $inner $chosen $row $on_strip $width]
}

# Stubs, vias and pads as wiring of each net. They are drawn fixed, because the router moved
# 218 of 233 routed stubs back onto its own grid, where they broke the spacing to the strips.
set by_net [dict create]
foreach stub $stubs {
    dict lappend by_net [lindex $stub 0] $stub
}
set encoder [odb::dbWireEncoder]
dict for {net items} $by_net {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach stub $items {
        lassign $stub - - side cx inner y - - width
        $encoder newPath $pin_layer FIXED
        $encoder addPoint $cx [expr {[lindex $side 1] eq "north" ? $inner + $path_half : $inner - $path_half}]
        $encoder addPoint $cx $y
        if {$width != 2 * $path_half} {
            set half [expr {$width / 2}]
            $encoder addRect [expr {-$half}] [expr {min(0, $inner - $y)}] $half [expr {max(0, $inner - $y)}]
        }
        $encoder addTechVia $via
        $encoder addRect [expr {-$pad_half_length}] [expr {-$pad_half_height}] $pad_half_length $pad_half_height
    }
    $encoder end
}

# The cut-back strap ends a spacing past the farthest stub or pad beside it.
set strap_cuts {}
set removed [dict create]
dict for {id ends} $cut_ends {
    lassign [dict get $straps $id] net swire sbox outline
    lassign $outline sx0 sy0 sx1 sy1
    set new_y0 $sy0
    set new_y1 $sy1
    dict for {direction side} $ends {
        set end ""
        foreach stub $stubs {
            lassign $stub - - stub_side cx - y - - width
            if {$stub_side ne $side} {
                continue
            }
            set stub_half [expr {max($width, $via_top_x1 - $via_top_x0) / 2}]
            set beside_stub [expr {$cx - $stub_half < $sx1 + $pin_spacing && $cx + $stub_half > $sx0 - $pin_spacing}]
            set beside_pad [expr {$cx - $pad_half_length < $sx1 + $pad_spacing && $cx + $pad_half_length > $sx0 - $pad_spacing}]
            if {!$beside_stub && !$beside_pad} {
                continue
            }
            set spacing [expr {max($pin_spacing, $pad_spacing)}]
            if {$direction eq "north"} {
                set limit [expr {$y + $far_half + $spacing}]
                set end [expr {$end eq "" ? $limit : max($end, $limit)}]
            } else {
                set limit [expr {$y - $far_half - $spacing}]
                set end [expr {$end eq "" ? $limit : min($end, $limit)}]
            }
        }
        if {$end eq ""} {
            continue
        }
        if {$direction eq "north"} {
            set new_y0 [expr {max($new_y0, int(ceil(double($end) / $grid)) * $grid)}]
        } else {
            set new_y1 [expr {min($new_y1, int(floor(double($end) / $grid)) * $grid)}]
        }
    }
    if {$new_y0 == $sy0 && $new_y1 == $sy1} {
        continue
    }

    # the strap's own vias and pads in the part cut off go with it
    foreach other [concat [bin_near supply [list $sx0 $sy0 $sx1 $new_y0] 0] [bin_near supply [list $sx0 $new_y1 $sx1 $sy1] 0]] {
        lassign [dict get $supply $other] other_net other_sbox box
        lassign $box x0 y0 x1 y1
        if {$other_sbox eq $sbox || $other_net ne $net || $x0 < $sx0 || $x1 > $sx1} {
            continue
        }
        if {$y0 < $new_y0 || $y1 > $new_y1} {
            dict set removed $other_sbox 1
        }
    }
    set type [$sbox getWireShapeType]
    if {$new_y1 > $new_y0} {
        set piece [odb::dbSBox_create $swire $pin_layer $sx0 $new_y0 $sx1 $new_y1 $type]
        add_fixed supply [$net getName] $pin_layer [list $sx0 $new_y0 $sx1 $new_y1] $piece
    }
    dict set removed $sbox 1
    lappend strap_cuts [list [$net getName] [expr {($sx0 + $sx1) / 2}] $sy0 $sy1 $new_y0 $new_y1]
}
dict for {sbox -} $removed {
    odb::dbSBox_destroy $sbox
}

# the drawn shapes, read back from the wires
set drawn {}
dict for {net items} $by_net {
    foreach item [wire_shapes $net] {
        lappend drawn [list [$net getName] {*}$item]
    }
}

# Each strip opens around every drawn met4 shape by exactly the spacing.
set holes {}
foreach item $drawn {
    lassign $item - layer box
    if {$layer eq $pin_layer} {
        lassign $box x0 y0 x1 y1
        lappend holes [list [expr {$x0 - $pin_spacing}] [expr {$y0 - $pin_spacing}] [expr {$x1 + $pin_spacing}] [expr {$y1 + $pin_spacing}]]
    }
}
set opened [dict create]
foreach hole $holes {
    foreach id [bin_near [$pin_layer getName] $hole 0] {
        lassign [dict get $fixed $id] kind - - box
        if {$kind eq "obstruction" && [box_gap $hole $box] < 0} {
            dict lappend opened $id $hole
        }
    }
}
set strip_pieces 0
dict for {id cutting} $opened {
    lassign [dict get $fixed $id] - - layer box obstruction
    odb::dbObstruction_destroy $obstruction
    dict unset fixed $id
    foreach piece [subtract_boxes $box $cutting] {
        set new [odb::dbObstruction_create $block $layer {*}$piece]
        add_fixed obstruction "" $layer $piece $new
        incr strip_pieces
    }
}

# supply shapes cut off with the straps leave the search
dict for {id item} $fixed {
    if {[lindex $item 0] eq "supply" && [dict exists $removed [lindex $item 4]]} {
        dict unset fixed $id
    }
}

# rule check over the drawn shapes
set failures 0
set drawn_items [dict create]
foreach item $drawn {
    lassign $item owner layer box
    set key drawn[incr count]
    dict set drawn_items $key $item
    bin_add drawn_[$layer getName] $box $key
}

# pairs of a drawn shape and another net's shape of the given kinds closer than the rule
proc close_pairs {layer kinds} {
    global drawn drawn_items fixed cut_layer cut_spacing
    set faults {}
    set seen [dict create]
    foreach item $drawn {
        lassign $item owner item_layer box
        if {$item_layer ne $layer} {
            continue
        }
        set others {}
        if {"drawn" in $kinds} {
            foreach key [bin_near drawn_[$layer getName] $box [dbu 1.0]] {
                lassign [dict get $drawn_items $key] other_owner - other_box
                lappend others [list $other_owner $other_owner $other_box]
            }
        }
        foreach key [bin_near [$layer getName] $box [dbu 1.0]] {
            if {![dict exists $fixed $key]} {
                continue
            }
            lassign [dict get $fixed $key] kind other_owner - other_box
            if {$kind in $kinds} {
                lappend others [list "$kind $other_owner" $other_owner $other_box]
            }
        }
        foreach other $others {
            lassign $other label other_owner other_box
            if {$other_owner eq $owner} {
                continue
            }
            set pair [lsort [list "$owner $box" "$label $other_box"]]
            if {[dict exists $seen $pair]} {
                continue
            }
            dict set seen $pair 1
            set gap [box_gap $box $other_box]
            set need [expr {$layer eq $cut_layer ? $cut_spacing : [required_spacing $layer $box $other_box]}]
            if {$gap < $need} {
                lappend faults [format "%s at %s and %s at %s: %.3f um, rule %.3f um" $owner [where $box] [string trim $label] [where $other_box] [microns $gap] [microns $need]]
            }
        }
    }
    return $faults
}

set stub_count [llength $stubs]
set pin_name $rule(reserved_layer)
set pad_name [$pad_layer getName]
access_verdict stub_spacing [close_pairs $pin_layer {drawn pin port macro}] "$stub_count stubs" \
    "stubs and vias keep [format %.3f [microns $pin_spacing]] um from another net's $pin_name"
access_verdict via_spacing [close_pairs $cut_layer {drawn supply}] "$stub_count stubs" \
    "[$cut_layer getName] cuts keep [format %.3f [microns $cut_spacing]] um from other cuts"
access_verdict pad_spacing [close_pairs $pad_layer {drawn supply port pin macro}] "$stub_count stubs" \
    "pads keep [format %.3f [microns $pad_spacing]] um from another net's $pad_name"
access_verdict strap_spacing [close_pairs $pin_layer {supply}] "$stub_count stubs" \
    "stubs keep [format %.3f [microns $pin_spacing]] um from supply straps and their vias"
access_verdict obstruction_spacing [concat [close_pairs $pin_layer {obstruction}] [close_pairs $pad_layer {obstruction}]] "$stub_count stubs" \
    "stubs and pads keep [format %.3f [microns $pin_spacing]] um from obstructions"

# each cut enclosed by its own net's metal above and below
proc overhangs {side} {
    global enclosure
    return [join [lmap value $enclosure($side) {format %.3f [microns $value]}] /]
}

set faults {}
foreach item $drawn {
    lassign $item owner layer cut
    if {$layer ne $cut_layer} {
        continue
    }
    foreach {metal side} [list $pad_layer below $pin_layer above] {
        set boxes {}
        foreach key [bin_near drawn_[$metal getName] $cut 0] {
            lassign [dict get $drawn_items $key] other_owner - box
            if {$other_owner eq $owner && [box_gap $box $cut] < 0} {
                lappend boxes $box
            }
        }
        if {![enclosed $cut $boxes $enclosure($side)]} {
            lappend faults "$owner cut at [where $cut]: [$metal getName] overhang under [overhangs $side] um"
        }
    }
}
access_verdict enclosure $faults "$stub_count stubs" \
    "cuts have the $pad_name overhang of [overhangs below] um and the $pin_name overhang of [overhangs above] um"

# width of the drawn metal, and the area of each stub and pad
set faults {}
foreach item $drawn {
    lassign $item owner layer box
    lassign $box x0 y0 x1 y1
    if {$layer ne $cut_layer && min($x1 - $x0, $y1 - $y0) < [$layer getWidth]} {
        lappend faults "$owner [$layer getName] at [where $box]: [format %.3f [microns [expr {min($x1 - $x0, $y1 - $y0)}]]] um wide"
    }
}
foreach stub $stubs {
    lassign $stub net name side cx inner y
    foreach {layer at area} [list $pad_layer [list $cx $y $cx $y] $pad_area $pin_layer [list $cx [expr {min($inner, $y)}] $cx [expr {max($inner, $y)}]] $pin_area] {
        set largest 0
        foreach key [bin_near drawn_[$layer getName] $at 0] {
            lassign [dict get $drawn_items $key] owner - box
            lassign $box x0 y0 x1 y1
            lassign $at ax0 ay0 ax1 ay1
            if {$owner eq [$net getName] && $x0 <= $ax0 && $x1 >= $ax1 && $y0 <= $ay0 && $y1 >= $ay1} {
                set largest [expr {max($largest, double($x1 - $x0) * ($y1 - $y0))}]
            }
        }
        if {$largest < $area} {
            lappend faults [format "%s %s at (%.3f, %.3f): %.4f um2" $name [$layer getName] [microns $cx] [microns $y] [expr {$largest / 1e6}]]
        }
    }
}
access_verdict width_area $faults "$stub_count stubs" \
    "shapes have the minimum width of [format %.3f [microns [$pad_layer getWidth]]] um and area of [format %.3f [expr {$pad_area / 1e6}]] um2"

# the supplies stay joined once their straps are cut back
set faults {}
foreach net_name [list $kit(power_net) $kit(ground_net)] {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend faults "$net_name: $message"
    }
}
access_verdict power_grid $faults "$stub_count stubs" "supply nets stay joined, with [llength $strap_cuts] straps cut back"

# report
set report [open $reports_dir/sram_pin_access.rpt w]
puts $report "SRAM $pin_name pins in use with drawn access ($pin_access(pins)): $stub_count, [llength $unplaced] left to the router without a free row"
puts $report [format "stubs on %s %s, via %s, pads %.3f x %.3f um on %s for %.3f um2, rows on %s tracks past the halo" \
    $pin_name [expr {[info exists pin_access(stub_width)] ? "[format %.3f $pin_access(stub_width)] um wide" : "as wide as their pins"}] \
    [$via getName] [microns $pad_length] [microns [expr {2 * $pad_half_height}]] $pad_name [expr {$pad_area / 1e6}] $pad_name]
set table [dict create]
set row_use [dict create]
foreach stub $stubs {
    lassign $stub net name side cx inner y row on_strip
    set class [pin_class [lindex [split $name /] end]]
    dict incr table "$class [lindex $side 1]"
    dict incr table "$class [expr {$on_strip ? "strip" : "clear"}]"
    dict incr row_use $row
}
puts $report [format "%-11s %6s %6s %6s %6s" class north south strip clear]
foreach class {clock {write mask} address {data in} {data out} other} {
    set counts [lmap column {north south strip clear} {expr {[dict exists $table "$class $column"] ? [dict get $table "$class $column"] : 0}}]
    puts $report [format "%-11s %6d %6d %6d %6d" $class {*}$counts]
}
puts $report "pads by row, nearest first: [join [lmap row [lsort -integer [dict keys $row_use]] {expr {"row $row [dict get $row_use $row]"}}] {, }]"
puts $report "supply straps cut back: [llength $strap_cuts], with [expr {[dict size $removed] - [llength $strap_cuts]}] of their vias and pads"
foreach item $strap_cuts {
    lassign $item net_name x sy0 sy1 new_y0 new_y1
    puts $report [format "  %s strap at x = %.3f um from y = %.3f to %.3f um, kept %s" $net_name [microns $x] [microns $sy0] [microns $sy1] \
        [expr {$new_y1 > $new_y0 ? [format "%.3f to %.3f um" [microns $new_y0] [microns $new_y1]] : "none"}]]
}
puts $report "strip obstructions opened: [dict size $opened], now in $strip_pieces pieces"
foreach name $unplaced {
    puts $report "  no free row: $name"
}
foreach stub $stubs {
    lassign $stub net name side cx inner y row on_strip
    puts $report [format "  %s %s x = %.3f um, pad at y = %.3f um, row %d%s" $name [lindex $side 1] [microns $cx] [microns $y] $row [expr {$on_strip ? ", on a strip" : ""}]]
}
close $report

if {$failures > 0} {
    puts "sram pin access: FAIL"
    fail "$failures rules failed on the drawn SRAM pin access"
}
puts "sram pin access: PASS"
