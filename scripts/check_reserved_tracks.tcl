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

# every shape on the layer as {kind owner x0 x1}
set layer_name $rules(reserved_layer)
set shapes {}
proc via_boxes {via x y} {
    global layer_name
    set spans {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer_name} {
            lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $spans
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
            foreach span [via_boxes $via $x $y] {
                lappend shapes [list via [$net getName] {*}$span]
            }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
            lappend shapes [list wire [$net getName] [$shape xMin] [$shape xMax]]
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
                foreach span [via_boxes $via $x $y] {
                    lappend shapes [list special_via [$net getName] {*}$span]
                }
            } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list special_wire [$net getName] [$box xMin] [$box xMax]]
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend shapes [list port [$bterm getName] [$box xMin] [$box xMax]]
            }
        }
    }
}

# fill
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq $layer_name} {
        set rect [$fill getRect]
        lappend shapes [list fill - [$rect xMin] [$rect xMax]]
    }
}

# Pins of cells and macros: a pin in use is the block's, while an unused pin and the
# obstructions are the macro's own metal. Both kinds still block a chip route over the macro.
# A pin whose net reaches nothing else gets no wire, so it is not in use.
set macro_metal {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set has_layer 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                    set has_layer 1
                }
            }
        }
    }
    set is_macro [string match BLOCK* [$master getType]]
    if {$has_layer} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set used [expr {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)}]
            foreach geometry [$iterm getGeometries] {
                lassign $geometry box_layer rect
                if {[$box_layer getName] ne $layer_name} {
                    continue
                }
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                if {$used} {
                    lappend shapes [list [expr {$is_macro ? "sram_pin" : "cell_pin"}] $name [$rect xMin] [$rect xMax]]
                } else {
                    lappend macro_metal [list [$rect xMin] [$rect xMax]]
                }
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

# counts under both keep-outs; the one in force decides
set kinds {wire via special_wire special_via port sram_pin cell_pin fill}
foreach definition {width spacing} {
    foreach kind $kinds {
        set tally($definition,$kind) 0
    }
    set total($definition) 0
    set blocked($definition) [dict create]
    set sram_hits($definition) {}
    foreach item $shapes {
        lassign $item kind owner x0 x1
        set hit [tracks_hit $x0 $x1 $half($definition)]
        if {[llength $hit] == 0} {
            continue
        }
        incr tally($definition,$kind)
        incr total($definition)
        foreach k $hit {
            dict set blocked($definition) $k 1
        }
        if {$kind eq "sram_pin"} {
            lappend sram_hits($definition) "$owner (x = [microns $x0] to [microns $x1] um, track at [microns [expr {$offset + [lindex $hit 0] * $pitch}]] um)"
        }
    }
    set parts [lmap kind $kinds {expr {"$tally($definition,$kind) [string map {_ " "} $kind]s"}}]
    set detail "$total($definition) shapes on the strips of half-width [microns $half($definition)] um: [join $parts {, }]"
    if {$definition eq $in_force} {
        verdict reserved_$definition [expr {$total($definition) == 0}] "$detail (in force)"
    } else {
        puts "INFO reserved_$definition: $detail (not in force)"
    }
}

verdict sram_pins [expr {[llength $sram_hits($in_force)] == 0}] \
    "[llength $sram_hits($in_force)] SRAM pins in use meet a $in_force strip"
foreach line [lsort $sram_hits($in_force)] {
    puts "  $line"
}

# tracks that stay clear from edge to edge of the block
set crossed $blocked($in_force)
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
