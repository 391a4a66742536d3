source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set top $kit(top)
file mkdir $out

# x spans of every shape on a layer: wires, vias, straps, ports, and cell and macro metal
proc layer_spans {layer_name} {
    set block [ord::get_db_block]
    set spans {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                            lappend spans block [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
                        }
                    }
                } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                    lappend spans block [$shape xMin] [$shape xMax]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach cut [$via getBoxes] {
                        if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq $layer_name} {
                            lappend spans block [expr {$x + [$cut xMin]}] [expr {$x + [$cut xMax]}]
                        }
                    }
                } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans block [$box xMin] [$box xMax]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans block [$box xMin] [$box xMax]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set owner [expr {[is_macro $inst] ? "macro" : "block"}]
        foreach iterm [$inst getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry box_layer rect
                if {[$box_layer getName] eq $layer_name} {
                    lappend spans $owner [$rect xMin] [$rect xMax]
                }
            }
        }
        set transform [$inst getTransform]
        foreach box [[$inst getMaster] getObstructions] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend spans $owner [$rect xMin] [$rect xMax]
        }
    }
    return $spans
}

proc corner_of {} {
    if {![info exists ::env(HANDOFF_CORNER)]} {
        fail "HANDOFF_CORNER is not set"
    }
    return $::env(HANDOFF_CORNER)
}

# the mode's SDC without the ports' driving cells, so that a view's arcs start at its own pins
proc model_sdc {sdc file} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set target [open $file w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $target $line
        }
    }
    close $target
}

switch $step {
    abstract {
        read_lef $kit_dir/tech.lef
        read_lef $kit_dir/cells.lef
        read_lef $kit_dir/macro.lef
        read_db $results_dir/10_final.odb
        set die [[ord::get_db_block] getDieArea]
        set width [microns [$die xMax]]
        set height [microns [$die yMax]]

        # reserved tracks that no shape of the block or its macros crosses
        set blocked [dict create]
        foreach {owner x0 x1} [layer_spans $rule(reserved_layer)] {
            foreach strip [reserved_strips [microns $x0] [microns $x1]] {
                set centre [format %.3f [expr {([lindex $strip 0] + [lindex $strip 1]) / 2.0}]]
                if {$owner eq "macro" || ![dict exists $blocked $centre]} {
                    dict set blocked $centre $owner
                }
            }
        }
        set free {}
        set by_macro 0
        foreach strip [reserved_strips 0 $width] {
            lassign $strip left right
            if {$left < 0 || $right > $width} {
                continue
            }
            set centre [format %.3f [expr {($left + $right) / 2.0}]]
            if {![dict exists $blocked $centre]} {
                lappend free $strip
            } elseif {[dict get $blocked $centre] eq "macro"} {
                incr by_macro
            }
        }
        puts "handoff: [llength $free] reserved $rule(reserved_layer) tracks free from edge to edge, $by_macro crossed by macro metal"

        # The tool's abstract blocks each occupied layer over the whole die. Its reserved-layer
        # obstruction is cut open over every free track, so that the chip can route along it, and
        # the supply layer keeps only its pins, where the chip's grid lands.
        # The obstruction is one wide rectangle to the router, which would then keep the wide-metal
        # spacing from it and find no room in a strip sized for the least spacing. It is given the
        # least width instead, since the block's own metal beside a free track is narrow (checked
        # on the GDS by scripts/handoff_tracks.py).
        set min_width [format %.3f [microns [[[ord::get_db_tech] findLayer $rule(reserved_layer)] getMinWidth]]]
        set occupied $out/${top}_occupied.lef
        write_abstract_lef -bloat_occupied_layers $occupied
        set source [open $occupied]
        set lines [split [read $source] "\n"]
        close $source
        set target [open $out/$top.lef w]
        set in_obs 0
        set layer ""
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obs 1
            } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
                set in_obs 0
            } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                if {$layer eq $rule(reserved_layer)} {
                    puts $target "    LAYER $layer DESIGNRULEWIDTH $min_width ;"
                } elseif {$layer in {li1 met1 met2 met3}} {
                    puts $target $line
                }
                continue
            } elseif {$in_obs && [regexp {^\s*RECT} $line]} {
                if {$layer eq $rule(reserved_layer)} {
                    set x 0.0
                    foreach strip $free {
                        lassign $strip left right
                        if {$left > $x} {
                            puts $target [format "     RECT  %.3f 0 %.3f %.3f ;" $x $left $height]
                        }
                        set x $right
                    }
                    if {$x < $width} {
                        puts $target [format "     RECT  %.3f 0 %.3f %.3f ;" $x $width $height]
                    }
                } elseif {$layer in {li1 met1 met2 met3}} {
                    puts $target $line
                }
                continue
            }
            puts $target $line
        }
        close $target
        file delete $occupied
    }
    parasitics {
        set corner [corner_of]
        read_lef $kit_dir/tech.lef
        read_lef $kit_dir/cells.lef
        read_lef $kit_dir/macro.lef
        read_db $results_dir/10_final.odb
        set results_dir $out
        puts "handoff: $corner from [corner_rules $corner]"
        file rename -force [extract_signoff parasitics_$corner $corner] $out/${top}_$corner.spef
    }

    netlist {
        read_lef $kit_dir/tech.lef
        read_lef $kit_dir/cells.lef
        read_lef $kit_dir/macro.lef
        read_db $results_dir/10_final.odb

        # The layout-versus-schematic netlist keeps the supplies, the taps and the diodes, and
        # leaves out fill, which holds no device. The timing netlist leaves out taps as well.
        set fill $route(fillers)
        write_verilog -include_pwr_gnd -remove_cells $fill $out/$top.lvs.v
        write_verilog -remove_cells [concat $fill [list $kit(tap_master)]] $out/$top.v
    }

    constraints {
        # Each mode's constraints as the timer resolves them on the routed block at the slow
        # corner, so that the chip reads plain SDC without the sign-off command's own procedures.
        set mode $::env(HANDOFF_MODE)
        read_kit
        read_db $results_dir/10_final.odb
        read_sdc $::env(SDC_FILE)
        read_spef $out/${top}_$kit(corner).spef
        write_sdc -no_timestamp $out/${top}_$mode.sdc
    }

    model {
        # One corner a session, since a view written with several corners loaded mixes their delays.
        set corner [corner_of]
        read_kit [list $corner]
        read_db $results_dir/10_final.odb
        model_sdc $::env(SDC_FILE) $out/model_$corner.sdc
        read_sdc $out/model_$corner.sdc
        read_spef $out/${top}_$corner.spef
        write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib

        # insertion and skew at this corner, for the chip's own balancing
        set kit(corner) $corner
        report_tree $out/clock_tree_$corner.rpt "routed clock tree" extracted
    }

    default {
        fail "unknown hand-off step $step"
    }
}
