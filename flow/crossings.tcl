source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(CROSSINGS_STAGE)] ? $::env(CROSSINGS_STAGE) : "6_detail_place"}]
read_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# unit of every instance, by the first level of its path
set unit_of_path {}
foreach {band units} $floorplan(bands) {
    foreach unit $units {
        foreach path [dict get $module_paths $unit] {
            dict set unit_of_path $path $unit
        }
    }
}

proc direct_unit {inst} {
    global unit_of_path
    set name [plain_name [$inst getName]]
    set path [lindex [split $name /] 0]
    if {[dict exists $unit_of_path $path]} {
        return [dict get $unit_of_path $path]
    }
    return ""
}

proc single_stage {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$output ne ""} {
                return ""
            }
            set output $iterm
        } else {
            incr inputs
        }
    }
    return [expr {$inputs == 1 ? $output : ""}]
}

proc port_side {bterm} {
    global io
    set name [$bterm getName]
    if {[matches_prefix $name $io(west)]} {
        return "west pins"
    } elseif {[matches_prefix $name $io(east)]} {
        return "east pins"
    }
    return "south pins"
}

proc matches_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string match "${prefix}*" $name]} {
            return 1
        }
    }
    return 0
}

# Buffers and inverters that repair added carry no unit in their names, so a net is given the
# units that lie behind its driver and ahead of its loads through such cells.
proc source_units {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [port_side $bterm]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set unit [direct_unit $inst]
        if {$unit ne "" || $depth > 16 || [single_stage $inst] eq ""} {
            return [list [expr {$unit eq "" ? "top" : $unit}]]
        }
        foreach input [$inst getITerms] {
            if {![$input isOutputSignal] && [[$input getMTerm] getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
                return [source_units [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return {top}
}

proc load_units {net {depth 0}} {
    set units {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend units [port_side $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
            continue
        }
        set inst [$iterm getInst]
        set unit [direct_unit $inst]
        set output [single_stage $inst]
        if {$unit eq "" && $output ne "" && $depth <= 16 && [$output getNet] ne "NULL"} {
            lappend units {*}[load_units [$output getNet] [expr {$depth + 1}]]
        } else {
            lappend units [expr {$unit eq "" ? "top" : $unit}]
        }
    }
    return [lsort -unique $units]
}

# columns from the macros, with their halos
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    if {[llength $columns] > 0 && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
        lset columns end 2 [concat [lindex $columns end 2] [list $inst]]
    } else {
        lappend columns [list $x0 $x1 [list $inst]]
    }
}
set column_names [dict keys $floorplan(columns)]

# horizontal tracks of each channel, between macro bodies, less those under supply wires
set supply_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            lappend supply_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set horizontal_layers {}
set lowest [[$tech findLayer [lindex [split $place(signal_layers) -] 0]] getRoutingLevel]
for {set level $lowest} {$level <= [[$tech findLayer met3] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers $layer
    }
}

proc channel_tracks {layer x0 y0 x1 y1} {
    global block supply_shapes
    set grid [$block findTrackGrid $layer]
    set name [$layer getName]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set count 0
    foreach y [$grid getGridY] {
        if {$y - $half < $y0 || $y + $half > $y1} {
            continue
        }
        set blocked 0
        foreach shape $supply_shapes {
            lassign $shape shape_layer a b c d
            if {$shape_layer eq $name && $c > $x0 && $a < $x1 && $b < $y + $half && $d > $y - $half} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr count
        }
    }
    return $count
}

set column_channels {}
foreach column $columns name $column_names {
    lassign $column x0 x1 insts
    set ys [list [$core yMin]]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] {
        lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
    lappend ys [$core yMax]
    set index 0
    set channels {}
    foreach {y0 y1} $ys {
        set tracks {}
        foreach layer $horizontal_layers {
            lappend tracks [$layer getName] [channel_tracks $layer $x0 $y0 $x1 $y1]
        }
        lappend channels [list $index $y0 $y1 $tracks]
        incr index
    }
    dict set column_channels $name $channels
}

# placed cell area of each unit by region, bands and columns west to east
set edges [list [$core xMin]]
foreach column $columns {
    lappend edges [lindex $column 0] [lindex $column 1]
}
lappend edges [$core xMax]
set regions {}
foreach band [dict keys $floorplan(bands)] column [concat $column_names {""}] {
    lappend regions $band
    if {$column ne ""} {
        lappend regions "$column column"
    }
}
set unit_area [dict create]
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
        continue
    }
    set unit [direct_unit $inst]
    if {$unit eq ""} {
        set unit other
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set region 0
    foreach edge [lrange $edges 1 end-1] {
        if {$x >= $edge} {
            incr region
        }
    }
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[dict exists $unit_area $unit $region]} {
        set area [expr {$area + [dict get $unit_area $unit $region]}]
    }
    dict set unit_area $unit $region $area
}

# x of each pin of a net
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend points [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "" ""]
    }
    return $points
}

# crossing nets by units, and the pin nets of each channel by the side they leave on
set crossing_total [dict create]
set crossing_groups [dict create]
set pin_exits [dict create]
set pin_spans [dict create]
set pin_ports [dict create]
set unit_links [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            set clock 1
            break
        }
    }
    if {$clock} {
        continue
    }
    set points [pin_points $net]
    if {[llength $points] < 2} {
        continue
    }
    set source [lindex [source_units $net] 0]
    foreach load [load_units $net] {
        if {$load ne $source} {
            dict incr unit_links [list $source $load]
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set key ""
    foreach column $columns name $column_names {
        lassign $column x0 x1 insts
        if {$low < $x0 && $high > $x1} {
            if {$key eq ""} {
                set key "$source -> [join [load_units $net] ,]"
            }
            dict incr crossing_total $name
            dict incr crossing_groups [list $name $key]
            continue
        }
        # a net to a macro pin of this column, which runs along a channel to one side
        foreach point $points {
            lassign $point x y inst pin
            if {$inst eq "" || [lsearch -exact $insts $inst] < 0} {
                continue
            }
            set box [$inst getBBox]
            if {$y > [$box yMin] + [dbu 2] && $y < [$box yMax] - [dbu 2]} {
                continue
            }
            set others [lmap other $points {expr {[lindex $other 2] eq $inst ? [continue] : [lindex $other 0]}}]
            if {[llength $others] == 0} {
                continue
            }
            set west [expr {[tcl::mathfunc::min {*}$others] < $x0}]
            set east [expr {[tcl::mathfunc::max {*}$others] > $x1}]
            set channel 0
            foreach entry [dict get $column_channels $name] {
                lassign $entry index y0 y1
                if {$y >= $y0 - [dbu 2] && $y <= $y1 + [dbu 2]} {
                    set channel $index
                }
            }
            set port "[lindex [split [plain_name [$inst getName]] /] end-2] [regsub {\[.*} $pin {}]"
            if {$west} {
                dict incr pin_ports [list $name $channel "$port west"]
                dict incr pin_exits [list $name $channel west]
                dict lappend pin_spans [list $name $channel] [list $x west]
            }
            if {$east} {
                dict incr pin_ports [list $name $channel "$port east"]
                dict incr pin_exits [list $name $channel east]
                dict lappend pin_spans [list $name $channel] [list $x east]
            }
            break
        }
    }
}

# report
set report [open $reports_dir/crossings.rpt w]
puts $report "stage $stage; a net crosses a column when it has pins west and east of the column's halos"
puts $report ""
puts $report "nets from one unit to another, buffers and inverters of repair traced through"
set links {}
dict for {pair count} $unit_links {
    lappend links [list {*}$pair $count]
}
foreach link [lsort -integer -decreasing -index 2 $links] {
    lassign $link source load count
    if {$count >= 8} {
        puts $report [format "  %6d  %s -> %s" $count $source $load]
    }
}
puts $report ""
puts $report "placed cell area (um2) of each unit by region"
puts $report [format "%-14s%s" unit [join [lmap region $regions {format %14s $region}] ""]]
foreach unit [lsort [dict keys $unit_area]] {
    set cells {}
    for {set region 0} {$region < [llength $regions]} {incr region} {
        lappend cells [format %14.0f [expr {[dict exists $unit_area $unit $region] ? [dict get $unit_area $unit $region] : 0}]]
    }
    puts $report [format "%-14s%s" $unit [join $cells ""]]
}
puts $report ""
foreach name $column_names {
    set total [expr {[dict exists $crossing_total $name] ? [dict get $crossing_total $name] : 0}]
    set tracks 0
    set lines {}
    set west_exits 0
    set east_exits 0
    foreach entry [dict get $column_channels $name] {
        lassign $entry index y0 y1 layer_tracks
        set sum 0
        foreach {layer count} $layer_tracks {
            incr sum $count
        }
        incr tracks $sum
        set west [expr {[dict exists $pin_exits [list $name $index west]] ? [dict get $pin_exits [list $name $index west]] : 0}]
        set east [expr {[dict exists $pin_exits [list $name $index east]] ? [dict get $pin_exits [list $name $index east]] : 0}]
        incr west_exits $west
        incr east_exits $east
        # pin nets run from their pin to the column's edge, so the busiest x along the channel
        # carries the east-bound nets whose pins lie west of it and the west-bound ones east of it
        set spans [expr {[dict exists $pin_spans [list $name $index]] ? [dict get $pin_spans [list $name $index]] : {}}]
        set peak 0
        set peak_x 0
        foreach span $spans {
            set cut [lindex $span 0]
            set load 0
            foreach other $spans {
                lassign $other x side
                if {($side eq "east" && $x <= $cut) || ($side eq "west" && $x >= $cut)} {
                    incr load
                }
            }
            if {$load > $peak} {
                set peak $load
                set peak_x $cut
            }
        }
        lappend lines [format "  channel %d  y %7.1f to %7.1f  tracks %-18s pin nets out west %4d, east %4d, at most %4d side by side (x %.0f)" \
            $index [microns $y0] [microns $y1] $layer_tracks $west $east $peak [microns $peak_x]]
        set ports {}
        dict for {key count} $pin_ports {
            if {[lindex $key 0] eq $name && [lindex $key 1] == $index} {
                lappend ports "[lindex $key 2] $count"
            }
        }
        if {[llength $ports] > 0} {
            lappend lines "    [join [lsort $ports] {, }]"
        }
    }
    set worst [expr {max($west_exits, $east_exits)}]
    puts $report [format "%s column: %d crossing nets, %d pin nets at the busier side, %d horizontal tracks met1 to met3, demand %.0f %%" \
        $name $total $worst $tracks [expr {$tracks > 0 ? 100.0 * ($total + $worst) / $tracks : 0}]]
    puts $report [join $lines "\n"]
    set groups {}
    dict for {key count} $crossing_groups {
        if {[lindex $key 0] eq $name} {
            lappend groups [list [lindex $key 1] $count]
        }
    }
    foreach group [lsort -integer -decreasing -index 1 $groups] {
        lassign $group units count
        if {$count >= 4} {
            puts $report [format "  %6d  %s" $count $units]
        }
    }
    set small [llength [lmap group $groups {expr {[lindex $group 1] < 4 ? 1 : [continue]}}]]
    puts $report "  and $small groups of fewer than four nets"
    puts $report ""
}
close $report
puts [exec cat $reports_dir/crossings.rpt]
