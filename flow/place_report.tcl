source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]
set core [$block getCoreArea]

# columns from the macros, bands between them
set macros {}
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    } elseif {[is_standard_cell $inst]} {
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set x1 [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    if {[llength $columns] > 0 && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
        lset columns end 2 [concat [lindex $columns end 2] [list $inst]]
    } else {
        lappend columns [list $x0 $x1 [list $inst]]
    }
}
set band_names [dict keys $floorplan(bands)]
if {[llength $band_names] != [llength $columns] + 1} {
    fail "[llength $columns] macro columns for [llength $band_names] bands"
}
set edges [list [$core xMin]]
foreach column $columns {
    lappend edges [lindex $column 0] [lindex $column 1]
}
lappend edges [$core xMax]

proc area_inside {boxes x0 y0 x1 y1} {
    set area 0.0
    foreach box $boxes {
        lassign $box a b c d
        set w [expr {min($c, $x1) - max($a, $x0)}]
        set h [expr {min($d, $y1) - max($b, $y0)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + double($w) * $h}]
        }
    }
    return $area
}

set report [open $reports_dir/place_density.rpt w]
puts $report [format "%-8s %9s %9s %12s %8s" region x0 width "cells um2" density]
foreach band $band_names {x0 x1} $edges {
    set cells [area_inside $cell_boxes $x0 [$core yMin] $x1 [$core yMax]]
    set area [expr {double($x1 - $x0) * ([$core yMax] - [$core yMin])}]
    puts $report [format "%-8s %9.1f %9.1f %12.0f %7.1f%%" $band [microns $x0] [microns [expr {$x1 - $x0}]] [expr {$cells / 1e6}] [expr {100 * $cells / $area}]]
}

# channels of each column, between macro halos
set channels {}
foreach column $columns column_name [dict keys $floorplan(columns)] {
    lassign $column x0 x1 insts
    set ys [list [$core yMin]]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        lappend ys [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]
    }
    lappend ys [$core yMax]
    set index 0
    foreach {y0 y1} $ys {
        set cells [area_inside $cell_boxes $x0 $y0 $x1 $y1]
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        puts $report [format "%-8s %9.1f %9.1f %12.0f %7.1f%%" "${column_name}_$index" [microns $x0] [microns [expr {$y1 - $y0}]] [expr {$cells / 1e6}] [expr {$area > 0 ? 100 * $cells / $area : 0}]]
        lappend channels [list "${column_name}_$index" $x0 $y0 $x1 $y1]
        incr index
    }
}
close $report

# global route for congestion only; the database is not written back
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
file delete $reports_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt

# overflow at the channel mouths, where a channel meets the bands on either side
set mouth [dbu 20]
# the router writes no congestion report when nothing overflows
set markers {}
if {[file exists $reports_dir/congestion.rpt]} {
    set file [open $reports_dir/congestion.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> overflow]} {
            set pending $overflow
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> a b c d]} {
            lappend markers [list [dbu $a] [dbu $b] [dbu $c] [dbu $d] $pending]
        }
    }
    close $file
}
set total 0
foreach marker $markers {
    incr total [lindex $marker 4]
}
set report [open $reports_dir/place_density.rpt a]
puts $report ""
puts $report "global route overflow: [llength $markers] gcells, $total tracks over"
puts $report "channels, overflowing gcells/tracks over, mouths 20 um either side of the column edge"
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set sides {}
    foreach {left right} [list [expr {$x0 - $mouth}] [expr {$x0 + $mouth}] [expr {$x0 + $mouth}] [expr {$x1 - $mouth}] [expr {$x1 - $mouth}] [expr {$x1 + $mouth}]] {
        set count 0
        set over 0
        foreach marker $markers {
            lassign $marker a b c d overflow
            if {$c > $left && $a < $right && $d > $y0 && $b < $y1} {
                incr count
                incr over $overflow
            }
        }
        lappend sides "$count/$over"
    }
    puts $report [format "%-10s west mouth %-6s inside %-6s east mouth %s" $name {*}$sides]
}
close $report
puts [exec cat $reports_dir/place_density.rpt]
