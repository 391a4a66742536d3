# Wiring that the router may not move is held as special wiring while it routes, since it moves
# the routed wires of other nets where it needs the room; its own wiring comes back after.
proc hold_wiring {names} {
    set block [ord::get_db_block]
    set held [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                # a via that the router generated is a block via, with no tech via
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set held $name [list $net $wire]
    }
    return $held
}

proc release_wiring {held} {
    dict for {name item} $held {
        lassign $item net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# a net's wiring as a sorted list of its shapes, each a via or a wire's layer with its box
proc wiring_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

# a net's pins, each with its cell's master and place
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    return [lsort $pins]
}

# A copy of each named net's wiring, set aside detached on a net of its own that has no pins, so
# that neither the router nor the extractor sees it.
proc keep_wiring {names} {
    set block [ord::get_db_block]
    set kept [dict create]
    set serial 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set holder [odb::dbNet_create $block "kept_wiring_[incr serial]"]
        set copy [odb::dbWire_create $holder]
        $copy append [$net getWire]
        $copy detach
        dict set kept $name [list $holder $copy [wiring_signature $net] [pin_signature $net]]
    }
    return $kept
}

# Each kept net whose pins stayed and whose wiring gained wires on the given layers gets its kept
# wiring back; the copies and their nets are removed. Returns the names of the nets given their
# wiring back.
proc restore_wiring {kept layers} {
    set block [ord::get_db_block]
    set restored {}
    dict for {name item} $kept {
        lassign $item holder copy shapes pins
        set net [$block findNet $name]
        set gained 0
        if {$net ne "NULL" && [pin_signature $net] eq $pins} {
            foreach shape [wiring_signature $net] {
                if {[lindex $shape 0] in $layers && $shape ni $shapes} {
                    set gained 1
                    break
                }
            }
        }
        if {$gained} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $copy attach $net
            lappend restored $name
        } else {
            odb::dbWire_destroy $copy
        }
        odb::dbNet_destroy $holder
    }
    return $restored
}

