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
