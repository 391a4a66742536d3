set check_name "reserved tracks"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# reserved tracks from the technology and the rules
set layer [$tech findLayer $rules(reserved_layer)]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    give_up "$rules(reserved_layer) is not a vertical routing layer"
}
set layer_pitch [$layer getPitchX]
set pitch [expr {$layer_pitch * $rules(reserved_every)}]
set offset [expr {[$layer getOffsetX] + $layer_pitch * $rules(reserved_first)}]
set half(width) [expr {[$layer getMinWidth] / 2.0}]
set half(spacing) [expr {[$layer getMinWidth] / 2.0 + [$layer getSpacing]}]
set in_force $rules(reserved_keepout)
if {![info exists half($in_force)]} {
    give_up "rules(reserved_keepout) is '$in_force', not width or spacing"
}

set die [$block getDieArea]
set first [expr {int(ceil(([$die xMin] - $offset) / double($pitch)))}]
set last [expr {int(floor(([$die xMax] - $offset) / double($pitch)))}]
set centres {}
for {set k $first} {$k <= $last} {incr k} {
    lappend centres [expr {$offset + $k * $pitch}]
}
set count [llength $centres]

# the block's own track grid must carry every reserved track
set off_grid 0
set grid_found 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $rules(reserved_layer)} {
        continue
    }
    set xs [$grid getGridX]
    if {[llength $xs] == 0} {
        continue
    }
    set grid_found 1
    foreach x $centres {
        if {[lsearch -exact -integer -sorted $xs $x] < 0} {
            incr off_grid
        }
    }
}
set kit_faults {}
if {[file exists $::env(KIT_DIR)/rules.tcl]} {
    source $::env(KIT_DIR)/rules.tcl
    foreach {name value} [list reserved_pitch [expr {$pitch / double($dbu)}] reserved_offset [expr {$offset / double($dbu)}]] {
        if {abs($rule($name) - $value) > 0.0005} {
            lappend kit_faults "the kit's $name is $rule($name), not [format %.3f $value]"
        }
    }
    foreach definition {width spacing} {
        set value [expr {$half($definition) / double($dbu)}]
        if {![dict exists $rule(reserved_half_widths) $definition] || abs([dict get $rule(reserved_half_widths) $definition] - $value) > 0.0005} {
            lappend kit_faults "the kit's $definition half-width is not [format %.3f $value]"
        }
    }
} else {
    lappend kit_faults "the kit has no rules.tcl"
}
verdict tracks [expr {$count > 0 && $grid_found && $off_grid == 0 && [llength $kit_faults] == 0}] \
    "$count reserved $rules(reserved_layer) tracks, every [microns $pitch] um from x = [microns $offset] um, [expr {$grid_found ? "$off_grid off the block's track grid" : "no $rules(reserved_layer) track grid in the design"}][expr {[llength $kit_faults] ? "; [join $kit_faults {; }]" : ""}]"

# reserved tracks that a span from x0 to x1 overlaps; touching is not overlapping
proc tracks_hit {x0 x1 half} {
    global offset pitch first last
    set k [expr {max($first, int(floor(($x0 - $half - $offset) / double($pitch))))}]
    set hit {}
    for {} {$k <= $last} {incr k} {
        set centre [expr {$offset + $k * $pitch}]
        if {$centre - $half >= $x1} {
            break
        }
        if {$centre + $half > $x0} {
            lappend hit $k
        }
    }
    return $hit
}

# every block shape on the layer as {kind owner net x0 y0 x1 y1}
set layer_name $rules(reserved_layer)
set shapes {}
proc via_boxes {via x y} {
    global layer_name
    set boxes {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer_name} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc rect_box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# routed wires and their vias
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [via_boxes $via $x $y] {
                lappend shapes [list via [$net getName] $net {*}$box]
            }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
            lappend shapes [list wire [$net getName] $net {*}[rect_box $shape]]
        }
    }
}

# special wires, straps and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [via_boxes $via $x $y] {
                    lappend shapes [list special_via [$net getName] $net {*}$via_box]
                }
            } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list special_wire [$net getName] $net {*}[rect_box $box]]
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list port [$bterm getName] [$bterm getNet] {*}[rect_box $box]]
            }
        }
    }
}

# fill
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq $layer_name} {
        lappend shapes [list fill - NULL {*}[rect_box [$fill getRect]]]
    }
}

# Pins of cells and macros. A macro pin in use is the block's connection, while an unused
# pin and the obstructions are the macro's own metal. Both kinds still block a chip route over
# the macro. A pin whose net reaches nothing else gets no wire, so it is not in use.
set sram_pins {}
set macro_metal {}
set outlines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set is_macro [string match BLOCK* [$master getType]]
    if {$is_macro} {
        lappend outlines [list $inst {*}[rect_box [$inst getBBox]]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set used [expr {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)}]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry box_layer rect
            if {[$box_layer getName] ne $layer_name} {
                continue
            }
            if {!$is_macro} {
                lappend shapes [list cell_pin $name $net {*}[rect_box $rect]]
            } elseif {$used} {
                lappend sram_pins [list $inst [[$iterm getMTerm] getName] $net {*}[rect_box $rect]]
            } else {
                lappend macro_metal [list [$rect xMin] [$rect xMax]]
            }
        }
    }
    if {$is_macro} {
        set transform [$inst getTransform]
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend macro_metal [list [$rect xMin] [$rect xMax]]
        }
    }
}

proc pin_class {name} {
    foreach {pattern class} {clk* clock wmask* {write mask} addr* address din* {data in} dout* {data out}} {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return other
}
set classes {clock {write mask} address {data in} {data out} other}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# pieces of a box that lie outside every macro outline
proc outside_pieces {box} {
    global outlines
    set pieces [list $box]
    foreach outline $outlines {
        set cut [lrange $outline 1 end]
        set kept {}
        foreach piece $pieces {
            if {[overlap $piece $cut] eq ""} {
                lappend kept $piece
                continue
            }
            lassign $piece x0 y0 x1 y1
            lassign $cut cx0 cy0 cx1 cy1
            if {$y0 < $cy0} {
                lappend kept [list $x0 $y0 $x1 $cy0]
            }
            if {$y1 > $cy1} {
                lappend kept [list $x0 $cy1 $x1 $y1]
            }
            set ym0 [expr {max($y0, $cy0)}]
            set ym1 [expr {min($y1, $cy1)}]
            if {$x0 < $cx0} {
                lappend kept [list $x0 $ym0 $cx0 $ym1]
            }
            if {$x1 > $cx1} {
                lappend kept [list $cx1 $ym0 $x1 $ym1]
            }
        }
        set pieces $kept
    }
    return $pieces
}

proc on_strip {box half} {
    lassign $box x0 - x1
    return [tracks_hit $x0 $x1 $half]
}

# The two figures under one keep-out. A shape inside a macro outline counts with the SRAM's
# connections only when its net reaches a pin of that macro on a strip, and the part of a shape
# outside the outlines counts with the block's shapes, so a wire that leaves the outline along
# a strip counts in both.
set block_kinds {wire via special_wire special_via port cell_pin fill}
proc tally {definition} {
    global shapes sram_pins outlines half block_kinds classes offset pitch
    upvar #0 block_$definition block sram_$definition sram blocked_$definition blocked listing_$definition listing
    foreach kind $block_kinds {
        set block($kind) 0
    }
    set block(total) 0
    set block(sram_nets) 0
    set block(examples) {}
    foreach class $classes {
        foreach part {pins wires vias} {
            set sram($class,$part) 0
        }
    }
    set sram(pins) 0
    set sram(shapes) 0
    set blocked [dict create]
    set listing {}
    set strip_pins [dict create]
    set strip_nets [dict create]

    foreach pin $sram_pins {
        lassign $pin inst name net x0 y0 x1 y1
        set hit [on_strip [list $x0 $y0 $x1 $y1] $half($definition)]
        if {[llength $hit] == 0} {
            continue
        }
        dict lappend strip_pins "$inst $net" [list $name [expr {($x0 + $x1) / 2.0}]]
        dict set strip_nets $net 1
        incr sram([pin_class $name],pins)
        incr sram(pins)
        foreach k $hit {
            dict set blocked $k 1
        }
        lappend listing "[$inst getName]/$name (x = [microns $x0] to [microns $x1] um, track at [microns [expr {$offset + [lindex $hit 0] * $pitch}]] um)"
    }

    foreach item $shapes {
        lassign $item kind owner net x0 y0 x1 y1
        set box [list $x0 $y0 $x1 $y1]
        if {[llength [on_strip $box $half($definition)]] == 0} {
            continue
        }
        set outside 0
        foreach piece [outside_pieces $box] {
            set hit [on_strip $piece $half($definition)]
            if {[llength $hit] > 0} {
                set outside 1
                foreach k $hit {
                    dict set blocked $k 1
                }
            }
        }
        set reached ""
        foreach outline $outlines {
            set piece [overlap $box [lrange $outline 1 end]]
            if {$piece eq ""} {
                continue
            }
            set hit [on_strip $piece $half($definition)]
            if {[llength $hit] == 0} {
                continue
            }
            foreach k $hit {
                dict set blocked $k 1
            }
            set key "[lindex $outline 0] $net"
            if {$net eq "NULL" || ![dict exists $strip_pins $key]} {
                set outside 1
                continue
            }
            set centre [expr {($x0 + $x1) / 2.0}]
            set distance Inf
            foreach candidate [dict get $strip_pins $key] {
                lassign $candidate name x
                if {abs($x - $centre) < $distance} {
                    set distance [expr {abs($x - $centre)}]
                    set reached $name
                }
            }
        }
        if {$outside} {
            incr block($kind)
            incr block(total)
            if {[dict exists $strip_nets $net]} {
                incr block(sram_nets)
            }
            if {[llength $block(examples)] < 12} {
                lappend block(examples) "[string map {_ " "} $kind] $owner at x = [microns $x0] to [microns $x1] um, y = [microns $y0] to [microns $y1] um"
            }
        }
        if {$reached ne ""} {
            set part [expr {$kind in {via special_via} ? "vias" : "wires"}]
            incr sram([pin_class $reached],$part)
            incr sram(shapes)
        }
    }
}

proc block_detail {definition} {
    global block_kinds half
    upvar #0 block_$definition block
    set parts [lmap kind $block_kinds {expr {"$block($kind) [string map {_ " "} $kind]s"}}]
    return "$block(total) block shapes on the $definition strips (half-width [microns $half($definition)] um), outside the SRAM connections within the macro outlines: [join $parts {, }]; $block(sram_nets) of them on the nets of SRAM pins on a strip"
}

proc sram_detail {definition} {
    global classes
    upvar #0 sram_$definition sram
    set wires 0
    set vias 0
    foreach class $classes {
        incr wires $sram($class,wires)
        incr vias $sram($class,vias)
    }
    set parts [lmap class $classes {expr {"$class $sram($class,pins)"}}]
    return "$sram(pins) SRAM pins in use on the $definition strips, reached by $wires wires and $vias vias inside the macro outlines; pins by class: [join $parts {, }]"
}

foreach definition {width spacing} {
    tally $definition
}
set other [expr {$in_force eq "width" ? "spacing" : "width"}]

upvar #0 block_$in_force strip_shapes sram_$in_force sram listing_$in_force listing
verdict block_shapes [expr {$strip_shapes(total) == 0}] "[block_detail $in_force] ($in_force keep-out in force)"
foreach line $strip_shapes(examples) {
    puts "  $line"
}

verdict sram_connections [expr {$sram(pins) + $sram(shapes) == 0}] "[sram_detail $in_force] ($in_force keep-out in force)"
puts [format "  %-11s %5s %6s %5s" class pins wires vias]
foreach class $classes {
    puts [format "  %-11s %5d %6d %5d" $class $sram($class,pins) $sram($class,wires) $sram($class,vias)]
}
foreach line [lsort $listing] {
    puts "  $line"
}

puts "INFO block_shapes_$other: [block_detail $other] (not in force)"
puts "INFO sram_connections_$other: [sram_detail $other] (not in force)"

# tracks that stay clear from edge to edge of the block
set crossed [set blocked_$in_force]
foreach span $macro_metal {
    foreach k [tracks_hit {*}$span $half($in_force)] {
        dict set crossed $k 1
    }
}
set runs {}
set start ""
for {set k $first} {$k <= $last + 1} {incr k} {
    set clear [expr {$k <= $last && ![dict exists $crossed $k]}]
    if {$clear && $start eq ""} {
        set start $k
    } elseif {!$clear && $start ne ""} {
        lappend runs [list $start [expr {$k - 1}]]
        set start ""
    }
}
set clear_count 0
foreach run $runs {
    incr clear_count [expr {[lindex $run 1] - [lindex $run 0] + 1}]
}
puts "INFO clear_tracks: $clear_count of $count reserved tracks cross no block shape and no SRAM $layer_name ($in_force keep-out), at x in um:"
foreach run $runs {
    lassign $run a b
    set xa [microns [expr {$offset + $a * $pitch}]]
    set xb [microns [expr {$offset + $b * $pitch}]]
    if {$a == $b} {
        puts "  $xa"
    } else {
        puts "  $xa to $xb ([expr {$b - $a + 1}] tracks)"
    }
}

puts "reserved tracks: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
