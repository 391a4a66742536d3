source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net $kit(power_net) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $kit(ground_net) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $kit(power_net) -ground $kit(ground_net)

# met4 straps stand midway between two reserved tracks, on a whole number of their periods
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set pitch [expr {$rule(reserved_pitch) * $pdn(met4_period_tracks)}]
set first_centre [expr {$rule(reserved_offset) + $rule(reserved_pitch) / 2.0}]
set k [expr {int(ceil(($core_x0 + $pdn(met4_width) - $first_centre) / $rule(reserved_pitch)))}]
set centre [expr {$first_centre + $k * $rule(reserved_pitch)}]
# the offset places a strap's centre line
set offset [expr {$centre - $core_x0}]
set widest [expr {$rule(reserved_pitch) - 2 * $rule(reserved_half_width)}]
if {$pdn(met4_width) > $widest} {
    fail "met4 straps of $pdn(met4_width) um do not fit between reserved tracks ($widest um)"
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) -offset $pdn(met5_offset)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the macros join through their met4 supply pins to the met5 straps over them
define_pdn_grid -name macros -macro -cells $kit(macro) -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Drop every grid shape that touches the reserved met4 strips. The macros' supply stripes can
# lie on a reserved track, and the vias onto such a stripe would break the keep-out. The
# floorplan keeps one clear stripe of each supply for every macro.
set removed 0
set kept 0
set straps_on_tracks 0
foreach net_name [list $kit(power_net) $kit(ground_net)] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
            if {$rule(reserved_layer) ni $layers} {
                continue
            }
            if {[llength [reserved_strips [microns [$box xMin]] [microns [$box xMax]]]] == 0} {
                incr kept
            } elseif {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr removed
            } else {
                incr straps_on_tracks
            }
        }
    }
}
puts "pdn: removed $removed vias on reserved $rule(reserved_layer) tracks, kept $kept shapes"
if {$straps_on_tracks > 0} {
    fail "$straps_on_tracks $rule(reserved_layer) grid wires lie on reserved tracks"
}

# distance of a strap's centre line from the middle between two reserved tracks
proc strap_phase {box} {
    global rule
    set middle [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $rule(reserved_offset) - $rule(reserved_pitch) / 2.0}]
    return [expr {$middle - $rule(reserved_pitch) * round($middle / $rule(reserved_pitch))}]
}

proc is_strap {box} {
    global rule pdn
    return [expr {![$box isVia] && [[$box getTechLayer] getName] eq $rule(reserved_layer) && [$box getDX] == [dbu $pdn(met4_width)]}]
}

# Where a macro's halo cuts a strap short beside a band's rails, the grid generator can add a
# short strap of its own on a met4 routing track. The routing tracks lie half a track off the
# middle between reserved tracks, so each such strap is moved to the middle with its vias.
set off_middle {}
foreach net_name [list $kit(power_net) $kit(ground_net)] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[is_strap $box] && abs([strap_phase $box]) > 0.003} {
                lappend off_middle [list $net_name $swire $box [dbu [expr {-[strap_phase $box]}]]]
            }
        }
    }
}
set moved 0
foreach item $off_middle {
    lassign $item net_name swire strap shift
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
    set shapes {}
    foreach box [$swire getWires] {
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend shapes $box
        }
    }
    foreach box $shapes {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
        } else {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
                [expr {[$box xMax] + $shift}] [$box yMax] $type
        }
        odb::dbSBox_destroy $box
    }

    # the moved strap keeps its spacing to the other net's met4
    set spacing [dbu $rule(layer_min_spacing)]
    foreach other [list $kit(power_net) $kit(ground_net)] {
        if {$other eq $net_name} {
            continue
        }
        foreach other_swire [[$block findNet $other] getSWires] {
            foreach box [$other_swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $rule(reserved_layer)} {
                    continue
                }
                if {[$box xMin] < $x1 + $shift + $spacing && [$box xMax] > $x0 + $shift - $spacing &&
                    [$box yMin] < $y1 + $spacing && [$box yMax] > $y0 - $spacing} {
                    fail "a $net_name strap moved to x = [microns [expr {$x0 + $shift}]] comes too close to $other"
                }
            }
        }
    }
    puts "pdn: moved a $net_name strap at x = [microns $x0], y = [microns $y0] to [microns $y1] by [microns $shift] um to the middle"
    incr moved
}

# every met4 strap of the core grid stands midway between reserved tracks
set straps 0
foreach net_name [list $kit(power_net) $kit(ground_net)] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![is_strap $box]} {
                continue
            }
            set phase [strap_phase $box]
            if {abs($phase) > 0.003} {
                fail "a $rule(reserved_layer) strap at x = [microns [$box xMin]] is off the middle between reserved tracks"
            }
            incr straps
        }
    }
}

# Rows beside a macro end at its halo, so every band needs a strap of each net.
foreach {band units} $floorplan(bands) {
    set region [$block findRegion $band]
    if {$region eq "NULL"} {
        fail "no fence for band $band"
    }
    set box [lindex [$region getBoundaries] 0]
    foreach net_name [list $kit(power_net) $kit(ground_net)] {
        set found 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[is_strap $wire] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            fail "band $band holds no $net_name strap"
        }
    }
}

foreach net_name [list $kit(power_net) $kit(ground_net)] {
    check_power_grid -net $net_name
}

# every macro keeps a via to each supply
set report [open $reports_dir/pdn.rpt w]
puts $report "met4 straps $pdn(met4_width) um at a pitch of [format %.2f $pitch] um, first centre [format %.2f $centre] um"
puts $report "met5 straps $pdn(met5_width) um at a pitch of $pdn(met5_pitch) um"
puts $report "met4 strap pieces $straps, all midway between reserved tracks, $moved of them moved there"
puts $report "vias removed from reserved tracks: $removed"
close $report

write_stage 2_pdn
