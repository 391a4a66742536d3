source [file join [file dirname [info script]] common.tcl]

# The layout is flat, and its cells carry their module's path in their names, so it is built
# from a hierarchical netlist, whose text also gives the units' paths. HIER_NETLIST names it
# where NETLIST is the flat one.
if {[info exists ::env(HIER_NETLIST)]} {
    set netlist $::env(HIER_NETLIST)
} elseif {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
} else {
    fail "neither HIER_NETLIST nor NETLIST is set"
}
read_kit
read_verilog $netlist
link_design $kit(top)
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set module_paths [read_hierarchy $netlist]
if {[dict size $module_paths] == 0} {
    fail "$netlist has no hierarchy, so cells cannot be given to bands"
}
set file [open $results_dir/modules.tcl w]
puts $file $module_paths
close $file

set site ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $kit(site)]] ne "NULL"} {
        set site $found
    }
}
if {$site eq ""} {
    fail "no site $kit(site) in the kit"
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# cell area of the scan netlist
foreach master $rule(padded_masters) {
    set padded($master) 1
}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
        continue
    }
    if {![is_standard_cell $inst]} {
        continue
    }
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[info exists padded([$master getName])]} {
        set area [expr {$area + 2 * $rule(padding_sites) * $site_width * $row_height}]
    }
    set placed_area($inst) $area
}

# band areas, padding included
set band_names {}
set assigned 0.0
foreach {band units} $floorplan(bands) {
    lappend band_names $band
    set band_area($band) 0.0
    foreach unit $units {
        set members [unit_instances $unit]
        if {[llength $members] == 0} {
            fail "no instance of unit $unit"
        }
        foreach inst $members {
            if {[info exists placed_area($inst)]} {
                set band_area($band) [expr {$band_area($band) + $placed_area($inst)}]
            }
            lappend unit_macros($unit) {*}[lsearch -all -inline -exact $macros $inst]
        }
    }
    set assigned [expr {$assigned + $band_area($band)}]
}
set total_placed 0.0
foreach inst [array names placed_area] {
    set total_placed [expr {$total_placed + $placed_area($inst)}]
}
set unassigned [expr {$total_placed - $assigned}]

# macros of each column, south to north
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set halo $floorplan(halo)
set column_names {}
set placed_macros {}
foreach {column entry} $floorplan(columns) {
    lassign $entry orient slots
    lappend column_names $column
    set column_orient($column) $orient
    set column_macros($column) {}
    foreach slot $slots {
        lassign $slot unit index
        if {![info exists unit_macros($unit)]} {
            fail "unit $unit of column $column is in no band"
        }
        set names [lsort -dictionary [lmap inst $unit_macros($unit) {$inst getName}]]
        set name [lindex $names $index]
        if {$name eq ""} {
            fail "unit $unit has no macro $index"
        }
        set inst [$block findInst $name]
        lappend column_macros($column) $inst
        lappend placed_macros $inst
        set macro_unit($inst) $unit
        set macro_index($inst) $index
    }
}
if {[llength [lsort -unique $placed_macros]] != [llength $macros]} {
    fail "[llength $macros] macros in the netlist, [llength [lsort -unique $placed_macros]] in the columns"
}

# outline
# The die of the freeze stays. The same derivation on this netlist is reported beside it.
set macro_keepout [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set core_needed [expr {$cell_area / $floorplan(utilization) + $macro_keepout}]
set margin [expr {$site_width * round($floorplan(core_margin) / $site_width)}]
set aspect $floorplan(aspect)
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set derived_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set derived_width [expr {$aspect * $derived_height}]

lassign $floorplan(die) die_width die_height
set margin_y [expr {$row_height * round($floorplan(core_margin_y) / $row_height)}]
set rows [expr {int(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
set core_x0 $margin
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set pin_halo $floorplan(pin_halo)
set macro_keepout [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $pin_halo)}]
set core_free [expr {$core_width * $core_height - $macro_keepout}]
set utilization [expr {$cell_area / $core_free}]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/make_tracks.tcl

# band widths in proportion to their area after repair, none below the least width
foreach band $band_names {
    set grown_area($band) [expr {$band_area($band) * [dict get $floorplan(band_growth) $band]}]
}
set column_width [expr {$macro_width + 2 * $halo}]
set band_room [expr {$core_width - [llength $column_names] * $column_width}]
set open_bands $band_names
set open_room $band_room
while {1} {
    set open_area 0.0
    foreach band $open_bands {
        set open_area [expr {$open_area + $grown_area($band)}]
    }
    set narrow {}
    foreach band $open_bands {
        set band_width($band) [expr {$open_room * $grown_area($band) / $open_area}]
        if {$band_width($band) < $floorplan(band_min_width)} {
            lappend narrow $band
        }
    }
    if {[llength $narrow] == 0} {
        break
    }
    foreach band $narrow {
        set band_width($band) $floorplan(band_min_width)
        set open_room [expr {$open_room - $band_width($band)}]
        set open_bands [lsearch -all -inline -not -exact $open_bands $band]
    }
}
foreach band $band_names {
    set band_width($band) [expr {$site_width * round($band_width($band) / $site_width)}]
}

# columns between the bands
set x $core_x0
for {set i 0} {$i < [llength $column_names]} {incr i} {
    set band [lindex $band_names $i]
    set band_x0($band) $x
    set x [expr {$x + $band_width($band)}]
    set column [lindex $column_names $i]
    set column_x0($column) $x
    set x [expr {$x + $column_width}]
}
set last [lindex $band_names end]
set band_x0($last) $x
set band_width($last) [expr {$core_x1 - $x}]

# Generated macro sites fix the columns, and the bands fill the room between them. The sites
# keep each pin's phase to the reserved tracks, so a column moves in whole reserved pitches.
if {[info exists floorplan(macro_sites)]} {
    foreach entry $floorplan(macro_sites) {
        lassign $entry name x
        dict set site_x $name $x
    }
    set x $core_x0
    for {set i 0} {$i < [llength $column_names]} {incr i} {
        set column [lindex $column_names $i]
        set xs [lsort -unique [lmap inst $column_macros($column) {
            set name [string map {\\ {}} [$inst getName]]
            expr {[dict exists $site_x $name] ? [dict get $site_x $name] : [continue]}
        }]]
        if {[llength $xs] != 1} {
            fail "column $column has macro sites at [llength $xs] different x"
        }
        set band [lindex $band_names $i]
        set column_x0($column) [expr {[lindex $xs 0] - $halo}]
        set band_x0($band) $x
        set band_width($band) [expr {$column_x0($column) - $x}]
        set x [expr {$column_x0($column) + $column_width}]
    }
    set band_x0($last) $x
    set band_width($last) [expr {$core_x1 - $x}]
    foreach band $band_names {
        if {$band_width($band) < $floorplan(band_min_width)} {
            fail "band $band is [format %.2f $band_width($band)] um wide between the macro sites"
        }
    }
}

# channels: the inner ones as set, the rest shared evenly between the outer two
set channel $floorplan(inner_channel)
set outer [expr {($core_height - 3 * $macro_height - 2 * $channel) / 2.0}]
if {$outer < 3 * $row_height + $pin_halo} {
    fail "outer channels of [format %.2f $outer] um hold fewer than three rows"
}

# met4 shapes of the macro master by pin, in the master's frame
set dbu_per_micron [$tech getDbUnitsPerMicron]
foreach mterm [$macro_master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $rule(reserved_layer)} {
                continue
            }
            lappend met4_shapes($name) [list [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
}

# a pin is in use when its net reaches anything else
proc in_use {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc overlaps_reserved {x0 x1 half} {
    return [expr {[llength [reserved_strips $x0 $x1 $half]] > 0}]
}

# pins whose shapes lie on a reserved track, for a macro at x with its x mirrored or not
proc macro_hits {inst x mirror half} {
    global met4_shapes macro_width floorplan macro_unit
    set spare 0
    foreach {unit count} $floorplan(spare_bits) {
        if {$macro_unit($inst) eq $unit} {
            set spare $count
        }
    }
    set data_ports {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(din0|dout0|dout1)\[} $name -> port] && [in_use $iterm]} {
            lappend data_ports $port
        }
    }
    set data_ports [lsort -unique $data_ports]
    set pins {}
    set bits {}
    set stripes {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![info exists met4_shapes($name)]} {
            continue
        }
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        set data [regexp {^(din0|dout0|dout1)\[(\d+)\]} $name -> port bit]
        if {$supply} {
            set used 1
        } elseif {$data && $spare > 0} {
            set used [expr {$port in $data_ports}]
        } else {
            set used [in_use $iterm]
        }
        if {!$used} {
            continue
        }
        foreach shape $met4_shapes($name) {
            lassign $shape a b
            if {$mirror} {
                lassign [list [expr {$macro_width - $b}] [expr {$macro_width - $a}]] a b
            }
            if {![overlaps_reserved [expr {$x + $a}] [expr {$x + $b}] $half]} {
                continue
            }
            if {$supply} {
                lappend stripes "$name@[format %.2f [expr {$x + $a}]]"
            } else {
                lappend pins $name
                if {$data} {
                    lappend bits $bit
                }
            }
        }
    }
    set pins [lsort -unique $pins]
    set bits [lsort -integer -unique $bits]
    set control [lsearch -all -inline -not -regexp $pins {^(din0|dout0|dout1)\[}]
    set bad_nets 0
    foreach net {vccd1 vssd1} {
        set total [llength $met4_shapes($net)]
        set hit [llength [lsearch -all $stripes "$net@*"]]
        if {$hit >= $total} {
            incr bad_nets
        }
    }
    set excess [expr {max(0, [llength $bits] - $spare)}]
    set cost [expr {1e7 * $bad_nets + 1e5 * [llength $control] + 1e4 * $excess + 100 * [llength $pins] + 10 * [llength $stripes]}]
    return [list $cost $pins $bits $stripes $spare]
}

proc best_x {inst x_nominal half} {
    global floorplan rule
    set best {}
    set steps [expr {round($rule(reserved_pitch) / $floorplan(macro_x_step))}]
    for {set i 0} {$i < $steps} {incr i} {
        set shift [expr {($i - $steps / 2) * $floorplan(macro_x_step)}]
        set x [expr {$floorplan(macro_x_step) * round(($x_nominal + $shift) / $floorplan(macro_x_step))}]
        foreach mirror {0 1} {
            set result [macro_hits $inst $x $mirror $half]
            set cost [expr {[lindex $result 0] + abs($shift)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $mirror {*}[lrange $result 1 end]]
            }
        }
    }
    return $best
}

proc snap_top {y} {
    global floorplan macro_height
    set grid $floorplan(macro_top_grid)
    set top [expr {$y + $macro_height}]
    set top [expr {$grid * round(($top - $floorplan(macro_top_offset)) / $grid) + $floorplan(macro_top_offset)}]
    return [expr {$top - $macro_height}]
}

# place the macros, at the sites generated with the SRAM bit maps where they are given
set sites [dict create]
if {[info exists floorplan(macro_sites)]} {
    foreach entry $floorplan(macro_sites) {
        lassign $entry name x orient
        dict set sites $name [list $x $orient]
    }
}
array set mirrored_orient {R0 MY MX R180}
set other_keepout [expr {$rule(reserved_keepout) eq "width" ? "spacing" : "width"}]
array set half_widths $rule(reserved_half_widths)
set macro_report {}
foreach column $column_names {
    set x_nominal [expr {$column_x0($column) + $halo}]
    set row 0
    set y [snap_top [expr {$core_y0 + $outer}]]
    foreach inst $column_macros($column) {
        if {$row > 0} {
            set y [expr {$y + $macro_height + $channel}]
        }
        set plain_name [string map {\\ {}} [$inst getName]]
        if {[dict exists $sites $plain_name]} {
            lassign [dict get $sites $plain_name] x orient
            set mirror [expr {$orient ne $column_orient($column)}]
            if {$mirror && $orient ne $mirrored_orient($column_orient($column))} {
                fail "[$inst getName] is given $orient in a column of $column_orient($column)"
            }
            lassign [macro_hits $inst $x $mirror $rule(reserved_half_width)] cost pins bits stripes spare
        } else {
            lassign [best_x $inst $x_nominal $rule(reserved_half_width)] cost x mirror pins bits stripes spare
            set orient $column_orient($column)
            if {$mirror} {
                set orient $mirrored_orient($orient)
            }
        }
        set x [expr {round($x * $dbu_per_micron) / double($dbu_per_micron)}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
            fail "[$inst getName] did not land at $x $y"
        }
        lassign [macro_hits $inst $x $mirror $half_widths($other_keepout)] - other_pins other_bits other_stripes
        lassign [best_x $inst $x_nominal $half_widths($other_keepout)] - other_best_x other_best_mirror other_best_pins other_best_bits other_best_stripes
        lappend macro_report [list $column $macro_unit($inst) $macro_index($inst) [$inst getName] $x $y $orient \
            $pins $bits $stripes $spare $other_pins $other_bits $other_stripes \
            $other_best_x $other_best_mirror $other_best_pins $other_best_bits $other_best_stripes]
        incr row
    }
}

# halos, narrow on the pin edges
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBox_create $inst [dbu $halo] [dbu $pin_halo] [dbu $halo] [dbu $pin_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $pin_halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $pin_halo]}] $inst
}

# reserved tracks
set reserved_layer [$tech findLayer $rule(reserved_layer)]
set strips [reserved_strips 0 $die_width]
foreach strip $strips {
    lassign $strip a b
    odb::dbObstruction_create $block $reserved_layer [dbu $a] 0 [dbu $b] [dbu $die_height]
}

# band fences, which global placement fills with the units' cells and removes again
foreach band $band_names {
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $band_x0($band)] [dbu $core_y0] [dbu [expr {$band_x0($band) + $band_width($band)}]] [dbu $core_y1]
    odb::dbGroup_create $region $band
}

# Rows are cut around the macros by script, because the kit's row cutter also drops the rows
# between a macro and the core edge, where the outer channels' interface cells stand. A channel
# keeps only the rows of the interface beside each pin edge, and the rest of it is left to the
# routes to the bands.
set site_dbu [$site getWidth]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set blocked {}
    foreach column $column_names {
        set near 0
        set over 0
        foreach inst $column_macros($column) {
            set macro [$inst getBBox]
            set x0 [expr {[$macro xMin] - [dbu $halo]}]
            set x1 [expr {[$macro xMax] + [dbu $halo]}]
            if {[$macro yMin] - [dbu $pin_halo] < [$box yMax] && [$macro yMax] + [dbu $pin_halo] > [$box yMin]} {
                set over 1
            }
            set above [expr {[$box yMin] - [$macro yMax]}]
            set below [expr {[$macro yMin] - [$box yMax]}]
            set read_pin [[$inst findITerm $interface(read_pin)] getBBox]
            set read_north [expr {[$read_pin yMin] > ([$macro yMin] + [$macro yMax]) / 2}]
            set reach_north [expr {[dbu $pin_halo] + ($read_north ? $interface(read_rows) : $interface(rows)) * [dbu $row_height]}]
            set reach_south [expr {[dbu $pin_halo] + ($read_north ? $interface(rows) : $interface(read_rows)) * [dbu $row_height]}]
            if {($above >= 0 && $above < $reach_north) || ($below >= 0 && $below < $reach_south)} {
                set near 1
            }
        }
        if {$over || !$near} {
            lappend blocked [list $x0 $x1]
            if {!$over} {
                incr trimmed
            }
        }
    }
    if {[llength $blocked] == 0} {
        continue
    }
    set pieces {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span a b
        set end [expr {[$box xMin] + $site_dbu * int(floor(double($a - [$box xMin]) / $site_dbu))}]
        if {$end > $start} {
            lappend pieces [list $start $end]
        }
        set start [expr {max($start, [$box xMin] + $site_dbu * int(ceil(double($b - [$box xMin]) / $site_dbu)))}]
    }
    if {[$box xMax] > $start} {
        lappend pieces [list $start [$box xMax]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece a b
        odb::dbRow_create $block ${name}_[incr index] $site $a $y $orient $direction [expr {($b - $a) / $site_dbu}] $site_dbu
    }
}

# taps
place_tapcells -master $kit(tap_master) -distance $floorplan(tap_distance)

# Soft blockages keep global placement out of the channels, whose rows hold the SRAM interface.
# They come after the taps, because the row cutter takes a soft blockage for a hard one.
set channel_count 0
foreach column $column_names {
    set edges [list [dbu $core_y0]]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column_macros($column)] {
        set box [$inst getBBox]
        lappend edges [expr {[$box yMin] - [dbu $pin_halo]}] [expr {[$box yMax] + [dbu $pin_halo]}]
        set cx0 [expr {[$box xMin] - [dbu $halo]}]
        set cx1 [expr {[$box xMax] + [dbu $halo]}]
    }
    lappend edges [dbu $core_y1]
    set channel_heights($column) {}
    set channel_rows($column) {}
    foreach {y0 y1} $edges {
        lappend channel_heights($column) [format %.2f [microns [expr {$y1 - $y0 + 2 * [dbu $pin_halo]}]]]
        set count 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $cx1 && [$box xMax] > $cx0} {
                incr count
            }
        }
        lappend channel_rows($column) $count
        if {$y1 <= $y0} {
            continue
        }
        set blockage [odb::dbBlockage_create $block $cx0 $y0 $cx1 $y1]
        $blockage setSoft
        incr channel_count
    }
}

# pins
proc port_order {name} {
    if {[regexp {^(.*?)(\d+)_(.*?)(\[(\d+)\])?$} $name -> prefix group signal - bit]} {
        if {$bit eq ""} {
            set bit -1
        }
        return [list $group $signal $bit]
    }
    return [list 0 $name -1]
}

proc sort_ports {names} {
    return [lsort -command {apply {{a b} {
        lassign [port_order $a] ga sa ba
        lassign [port_order $b] gb sb bb
        if {$ga != $gb} { return [expr {$ga - $gb}] }
        if {$sa ne $sb} {
            set order {valid first exponent i q}
            return [expr {[lsearch $order $sa] - [lsearch $order $sb]}]
        }
        return [expr {$ba - $bb}]
    }}} $names]
}

proc matches_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string match "${prefix}*" $name]} {
            return 1
        }
    }
    return 0
}

set west {}
set east {}
set south_west {}
set south_east {}
set south_middle {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$name eq $io(south_middle)} {
        lappend south_middle $name
    } elseif {[matches_prefix $name $io(west)]} {
        lappend west $name
    } elseif {[matches_prefix $name $io(east)]} {
        lappend east $name
    } elseif {[matches_prefix $name $io(south_west)]} {
        lappend south_west $name
    } elseif {[matches_prefix $name $io(south_east)]} {
        lappend south_east $name
    } else {
        fail "port $name has no edge"
    }
}

proc track_position {layer_name position direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$direction eq "x"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set target [dbu $position]
    set best [lindex $origins 0]
    foreach value $origins {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return [microns $best]
}

# spread a list of ports evenly from one end of a stretch to the other
proc place_along {names layer edge from to} {
    global die_width die_height
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set t [expr {$count == 1 ? 0.5 : $i / double($count - 1)}]
        set position [expr {$from + $t * ($to - $from)}]
        switch $edge {
            west { set location [list 0 [track_position $layer $position y]] }
            east { set location [list $die_width [track_position $layer $position y]] }
            south { set location [list [track_position $layer $position x] 0] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    }
}

set edge_margin $io(edge_margin)
place_along [sort_ports $west] $io(horizontal_layer) west [expr {$die_height - $edge_margin}] $edge_margin
# Each sector's ports span the height of its own bank, so the output registers and their repair
# stay beside that bank's readout. Sector k's bank is macro k of its unit in name order.
set east_ports [sort_ports $east]
set east_macros [lsort -dictionary [lmap inst $unit_macros($io(east_unit)) {$inst getName}]]
foreach group [lsort -integer -unique [lmap name $east_ports {lindex [port_order $name] 0}]] {
    set bank [lindex $east_macros $group]
    if {$bank eq ""} {
        fail "sector $group has no SRAM in $io(east_unit)"
    }
    set box [[$block findInst $bank] getBBox]
    set members [lmap name $east_ports {expr {[lindex [port_order $name] 0] == $group ? $name : [continue]}}]
    place_along $members $io(horizontal_layer) east [microns [$box yMax]] [microns [$box yMin]]
}
place_along $south_middle $io(vertical_layer) south [expr {$die_width / 2.0}] [expr {$die_width / 2.0}]
place_along [sort_ports $south_west] $io(vertical_layer) south $edge_margin [expr {$die_width / 2.0 - $edge_margin}]
set apb_band ""
foreach {band units} $floorplan(bands) {
    if {$io(south_east_unit) in $units} {
        set apb_band $band
    }
}
if {$apb_band eq ""} {
    fail "unit $io(south_east_unit) is in no band"
}
set apb_x0 [expr {max($band_x0($apb_band), $die_width / 2.0 + $edge_margin)}]
set apb_x1 [expr {min($band_x0($apb_band) + $band_width($apb_band), $die_width - $edge_margin)}]
place_along [sort_ports $south_east] $io(vertical_layer) south $apb_x0 $apb_x1

# Clock ports on met4 keep the trunk on its layers from the pin on. Each goes to the track
# after the nearest reserved track, which is clear of the straps midway between reserved tracks.
foreach name $io(clock_ports) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no clock port $name"
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set k [expr {round(($x - $rule(reserved_offset)) / $rule(reserved_pitch))}]
    set x [expr {$rule(reserved_offset) + ($k + 1.0 / $rules(reserved_every)) * $rule(reserved_pitch)}]
    place_pin -pin_name $name -layer $io(clock_layer) -location [list [format %.3f $x] 0] -force_to_die_boundary
}

write_stage 1_floorplan

# report
set report [open $reports_dir/floorplan.rpt w]
puts $report "die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $report "this netlist at [format %.0f [expr {100 * $floorplan(utilization)}]] % with $floorplan(core_margin) um margins and $halo um halos would give [format %.1f $derived_width] x [format %.1f $derived_height] um"
puts $report "core [format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1], $rows rows"
puts $report "cell area of the scan netlist [format %.0f $cell_area] um2, macros with halos [format %.0f $macro_keepout] um2"
puts $report "utilization [format %.2f [expr {100 * $utilization}]] %"
puts $report "channel rows kept: $interface(read_rows) beside the read port's edge and $interface(rows) beside the other, $trimmed row pieces left out"
puts $report "channels between macro edges: inner [format %.2f $channel] um, outer [format %.2f $outer] um planned; halos $halo um west and east, $pin_halo um north and south; $channel_count soft blockages"
foreach column $column_names {
    puts $report "  $column column channels south to north: $channel_heights($column) um, rows $channel_rows($column)"
}
puts $report ""
puts $report [format "%-6s %9s %9s %12s %8s %12s %8s" band x0 width "area um2" density "repaired" density]
foreach band $band_names {
    set density [expr {$band_area($band) / ($band_width($band) * $core_height)}]
    set grown_density [expr {$grown_area($band) / ($band_width($band) * $core_height)}]
    puts $report [format "%-6s %9.2f %9.2f %12.0f %7.1f%% %12.0f %7.1f%%" $band $band_x0($band) $band_width($band) \
        $band_area($band) [expr {100 * $density}] $grown_area($band) [expr {100 * $grown_density}]]
}
puts $report "outside the bands' units [format %.0f $unassigned] um2"
puts $report ""
puts $report "reserved $rule(reserved_layer) tracks: [llength $strips], every [format %.2f $rule(reserved_pitch)] um from x = $rule(reserved_offset), keep-out $rule(reserved_keepout) (half-width $rule(reserved_half_width) um)"
foreach {name half} $rule(reserved_half_widths) {
    set spacing $rule(layer_min_spacing)
    set widest [expr {$rule(reserved_pitch) - 2 * $half}]
    puts $report "  $name keep-out: strap centres at x = [format %.2f [expr {$rule(reserved_offset) + $rule(reserved_pitch) / 2}]] + k * [format %.2f $rule(reserved_pitch)] um, straps up to [format %.2f $widest] um wide"
}
puts $report ""
foreach item $macro_report {
    lassign $item column unit index name x y orient pins bits stripes spare other_pins other_bits other_stripes best_x best_mirror best_pins best_bits best_stripes
    puts $report "$column $unit $index $name at [format %.2f $x] [format %.2f $y] $orient"
    puts $report "  $rule(reserved_keepout) keep-out: pins on reserved tracks [llength $pins] ([join $pins { }])"
    if {$spare > 0} {
        puts $report "    data bits to leave unused [llength $bits] of $spare spare: [join $bits { }]"
    }
    puts $report "    supply stripes on reserved tracks: [join $stripes { }]"
    puts $report "  $other_keepout keep-out at this x: pins [llength $other_pins] ([join $other_pins { }]), bits [join $other_bits { }], stripes [join $other_stripes { }]"
    puts $report "  $other_keepout keep-out best x [format %.2f $best_x] mirrored $best_mirror: pins [llength $best_pins], bits [join $best_bits { }], stripes [join $best_stripes { }]"
}
close $report
puts [exec cat $reports_dir/floorplan.rpt]
