# closed intervals, merged where they touch
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

proc intersect_spans {first second} {
    set found {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$low <= $high} {
                lappend found [list $low $high]
            }
        }
    }
    return [merge_spans $found]
}

proc span_inside {span spans} {
    foreach other $spans {
        if {[lindex $other 0] <= [lindex $span 0] && [lindex $span 1] <= [lindex $other 1]} {
            return 1
        }
    }
    return 0
}

# The largest rectangles inside the union of a pin's rectangles. A pad lies inside the pin when
# one of them holds it, since a pad may span two rectangles of a comb-shaped pin.
proc largest_rectangles {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set slabs {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= [lindex $xs $i-1] && $x1 >= [lindex $xs $i]} {
                lappend spans [list $y0 $y1]
            }
        }
        lappend slabs [merge_spans $spans]
    }
    set found {}
    for {set i 0} {$i < [llength $slabs]} {incr i} {
        set cover [lindex $slabs $i]
        for {set j $i} {$j < [llength $slabs] && [llength $cover]} {incr j} {
            if {$j > $i} {
                set cover [intersect_spans $cover [lindex $slabs $j]]
            }
            foreach span $cover {
                if {[span_inside $span [lindex $slabs $i-1]] || [span_inside $span [lindex $slabs $j+1]]} {
                    continue
                }
                lappend found [list [lindex $xs $i] [lindex $span 0] [lindex $xs $j+1] [lindex $span 1]]
            }
        }
    }
    return $found
}

# Pins are widened as the trunk-layer check widens them: by the widest met1 or met2 via pad less
# the li1 contact. Empty where the technology has no such pads.
proc pin_widening {tech} {
    set pad 0
    set contact Inf
    foreach via [$tech getVias] {
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set half [expr {max(-[$box xMin], [$box xMax], -[$box yMin], [$box yMax])}]
            switch [$layer getName] {
                met1 - met2 {
                    set pad [expr {max($pad, $half)}]
                }
                mcon {
                    set contact [expr {min($contact, $half)}]
                }
            }
        }
    }
    if {$pad == 0 || $contact == Inf} {
        return ""
    }
    return [expr {$pad - $contact}]
}

# default vias up from each routing level below the given one, by that level, one of each set of
# boxes
proc default_vias {tech level} {
    set vias [dict create]
    set seen [dict create]
    foreach via [$tech getVias] {
        if {![$via isDefault]} {
            continue
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom < 1 || $bottom >= $level} {
            continue
        }
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set boxes [lsort $boxes]
        if {![dict exists $seen $bottom] || $boxes ni [dict get $seen $bottom]} {
            dict lappend vias $bottom $via
            dict lappend seen $bottom $boxes
        }
    }
    return $vias
}

# layer and box of each part of a placed via
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
    return $shapes
}

# layer and box of each shape of a net's wiring, read back from its wire
proc wire_shapes {net} {
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes {*}[via_shapes [$shape getTechVia] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $shapes
}

# shapes in bins of bin_size, by key
proc bin_add {key box item} {
    global bins bin_size
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            lappend bins($key,$bx,$by) $item
        }
    }
}

proc bin_near {key box reach} {
    global bins bin_size
    lassign $box x0 y0 x1 y1
    set found [dict create]
    for {set bx [expr {($x0 - $reach) / $bin_size}]} {$bx <= ($x1 + $reach) / $bin_size} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin_size}]} {$by <= ($y1 + $reach) / $bin_size} {incr by} {
            if {[info exists bins($key,$bx,$by)]} {
                foreach item $bins($key,$bx,$by) {
                    dict set found $item 1
                }
            }
        }
    }
    return [dict keys $found]
}

# distance between two boxes, corner to corner where they do not face each other; negative
# where they overlap
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$dx > 0 && $dy > 0} {
        return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
    }
    return [expr {max($dx, $dy)}]
}

# spacing that two boxes keep: a cut layer's own, and on a routing layer by the wider box and
# their parallel run
proc required_spacing {layer a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {[$layer getType] eq "CUT"} {
        return [$layer getSpacing]
    }
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    set run [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0))}]
    if {[$layer hasV55SpacingRules]} {
        return [$layer findV55Spacing $width $run]
    }
    return [$layer getSpacing]
}

# whether one of the boxes encloses the cut by the two overhangs, either way round
proc enclosed {cut boxes overhangs} {
    lassign $cut cx0 cy0 cx1 cy1
    lassign $overhangs first second
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set ex [expr {min($cx0 - $x0, $x1 - $cx1)}]
        set ey [expr {min($cy0 - $y0, $y1 - $cy1)}]
        if {($ex >= $first && $ey >= $second) || ($ex >= $second && $ey >= $first)} {
            return 1
        }
    }
    return 0
}

proc where {box} {
    lassign $box x0 y0 x1 y1
    return [format "(%.3f, %.3f)" [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]]
}

# one rule of the check over the drawn shapes, with the first ten faults; shapes counts them,
# as in "12 stubs"
proc access_verdict {name faults shapes text} {
    global failures
    if {[llength $faults] == 0} {
        puts "PASS $name: $shapes, 0 faults; $text"
        return
    }
    incr failures
    puts "FAIL $name: $shapes, [llength $faults] faults; $text"
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
}
