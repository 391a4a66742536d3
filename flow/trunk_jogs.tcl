# Jogs below the trunk's layers onto a drawn stack
# The trunk route can join a drawn stack through a via2 of its own beside the stack and a jog on
# met2, though its wire on met3 already reaches the stack's pad: one gate's output net in the FFT's
# first delay file got a 0.45 um met2 jog so. Such a jog and its via are redrawn as a wire on the
# pad layer between the stack and the via's place, and the net's wiring is written anew, path by
# path, without them.

# A wire's paths as lists {layer type rule items}, each item {point x y ...}, {tech_via via},
# {via via} or {rect dx0 dy0 dx1 dy1}; an empty list where the wire holds a kind of path that is
# not copied (a junction, a short, a virtual wire or a terminal).
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $path]} {
                lappend paths $path
            }
            set path [list [$decoder getLayer] [$decoder getWireType] "" {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lset path 2 [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lset path 3 [concat [lindex $path 3] [list [concat point [$decoder getPoint]]]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset path 3 [concat [lindex $path 3] [list [list tech_via [$decoder getTechVia]]]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lset path 3 [concat [lindex $path 3] [list [list via [$decoder getVia]]]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lset path 3 [concat [lindex $path 3] [list [concat rect [$decoder getRect]]]]
        } else {
            return {}
        }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

proc write_paths {net paths} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer type rule items
        if {$rule eq ""} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $rule
        }
        foreach item $items {
            set args [lrange $item 1 end]
            switch [lindex $item 0] {
                point {
                    $encoder addPoint {*}$args
                }
                tech_via {
                    $encoder addTechVia {*}$args
                }
                via {
                    $encoder addVia {*}$args
                }
                rect {
                    $encoder addRect {*}$args
                }
            }
        }
    }
    $encoder end
}

# The places of the vias onto the pad layer in a net's paths of one type, each {x y path_index}
proc pad_vias {paths type pad_level} {
    set found {}
    set index 0
    foreach path $paths {
        lassign $path layer path_type rule items
        set x ""
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    lassign [lrange $item 1 2] x y
                }
                tech_via - via {
                    set via [lindex $item 1]
                    if {$path_type eq $type && $x ne "" && [[$via getTopLayer] getRoutingLevel] == $pad_level} {
                        lappend found [list $x $y $index]
                    }
                }
            }
        }
        incr index
    }
    return $found
}

# Redraws the jogs of the named nets; returns {net from to} for each jog redrawn.
proc redraw_trunk_jogs {names pad_layer_name reach} {
    set block [ord::get_db_block]
    set pad_layer [[ord::get_db_tech] findLayer $pad_layer_name]
    set pad_level [$pad_layer getRoutingLevel]
    set redrawn {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set paths [wire_paths [$net getWire]]
        if {[llength $paths] == 0} {
            continue
        }
        # the drawn stacks' vias onto the pad layer, and the ends of the routed wires on it
        set drawn [pad_vias $paths FIXED $pad_level]
        set ends [dict create]
        foreach path $paths {
            lassign $path layer type rule items
            if {$type ne "ROUTED" || [$layer getRoutingLevel] != $pad_level} {
                continue
            }
            foreach item $items {
                if {[lindex $item 0] eq "point"} {
                    dict set ends [lrange $item 1 2] 1
                }
            }
        }
        set drop [dict create]
        set added {}
        foreach routed [pad_vias $paths ROUTED $pad_level] {
            lassign $routed qx qy via_index
            set via_path [lindex $paths $via_index]
            # a path of the via alone, below the pad layer, whose place a routed wire on the pad
            # layer reaches
            if {[llength [lindex $via_path 3]] != 2 || [[lindex $via_path 0] getRoutingLevel] >= $pad_level
                || ![dict exists $ends [list $qx $qy]]} {
                continue
            }
            set jog_layer [lindex $via_path 0]
            # a routed wire of two points on the via's layer from the via to a drawn stack
            set index 0
            foreach path $paths {
                lassign $path layer type rule items
                if {$type eq "ROUTED" && $layer eq $jog_layer && [llength $items] == 2
                    && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
                    set a [lrange [lindex $items 0] 1 2]
                    set b [lrange [lindex $items 1] 1 2]
                    set other [expr {$a eq [list $qx $qy] ? $b : ($b eq [list $qx $qy] ? $a : "")}]
                    if {$other ne ""} {
                        lassign $other px py
                        set length [expr {abs($px - $qx) + abs($py - $qy)}]
                        set on_stack 0
                        foreach stack $drawn {
                            if {[lindex $stack 0] == $px && [lindex $stack 1] == $py} {
                                set on_stack 1
                            }
                        }
                        if {$on_stack && ($px == $qx || $py == $qy) && $length <= $reach
                            && ![dict exists $drop $index] && ![dict exists $drop $via_index]} {
                            dict set drop $index 1
                            dict set drop $via_index 1
                            lappend added [list $pad_layer ROUTED "" [list [list point $px $py] [list point $qx $qy]]]
                            lappend redrawn [list $name [list $px $py] [list $qx $qy]]
                            break
                        }
                    }
                }
                incr index
            }
        }
        if {[dict size $drop] == 0} {
            continue
        }
        set kept {}
        set index 0
        foreach path $paths {
            if {![dict exists $drop $index]} {
                lappend kept $path
            }
            incr index
        }
        write_paths $net [concat $kept $added]
    }
    return $redrawn
}
