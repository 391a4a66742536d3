# Nets through each channel mouth against its tracks, from the global route's guides. A net
# passes a mouth when one of its guides on a horizontal layer spans the mouth's x within the
# channel. Sourced by the global route stage once the guides are written.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set horizontal {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= 4} {
        lappend horizontal [$layer getName]
    }
}

# channels of each column, south to north, between the macro edges and the core
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]
set columns [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
set mouths {}
set column_index 0
foreach x [lsort -integer [dict keys $columns]] {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    set first [[lindex $insts 0] getBBox]
    set x0 [expr {[$first xMin] - [dbu $floorplan(halo)]}]
    set x1 [expr {[$first xMax] + [dbu $floorplan(halo)]}]
    set edges [list [$core yMin]]
    foreach inst $insts {
        lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
    lappend edges [$core yMax]
    set channel 0
    foreach {y0 y1} $edges {
        lappend mouths [list $column_index $channel west $x0 $y0 $y1] [list $column_index $channel east $x1 $y0 $y1]
        incr channel
    }
    incr column_index
}

# guides by net
set source [open $results_dir/8_global_route.guide]
set net ""
set through [dict create]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
        continue
    }
    if {$line eq ")"} {
        set net ""
        continue
    }
    if {$net eq ""} {
        set net $line
        continue
    }
    lassign $line gx0 gy0 gx1 gy1 layer
    if {$layer ni $horizontal} {
        continue
    }
    set index 0
    foreach mouth $mouths {
        lassign $mouth column channel side mx my0 my1
        if {$gx0 < $mx && $gx1 > $mx && $gy0 < $my1 && $gy1 > $my0} {
            dict set through $index $layer $net 1
        }
        incr index
    }
}
close $source

set report [open $reports_dir/channel_mouths.rpt w]
puts $report "nets through each channel mouth on the horizontal signal layers, against the tracks between the macro edges"
puts $report [format "%-7s %-8s %-5s %9s %9s  %s" column channel side x_um height_um "nets / tracks by layer"]
set index 0
set worst 0.0
foreach mouth $mouths {
    lassign $mouth column channel side mx my0 my1
    set cells {}
    foreach layer $horizontal {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set tracks 0
        foreach y [$grid getGridY] {
            if {$y > $my0 && $y < $my1} {
                incr tracks
            }
        }
        set nets 0
        if {[dict exists $through $index $layer]} {
            set nets [dict size [dict get $through $index $layer]]
        }
        if {$tracks > 0} {
            set worst [expr {max($worst, double($nets) / $tracks)}]
        }
        lappend cells "$layer $nets/$tracks"
    }
    puts $report [format "%-7s %-8s %-5s %9.2f %9.2f  %s" $column $channel $side [microns $mx] [microns [expr {$my1 - $my0}]] [join $cells {, }]]
    incr index
}
puts $report "highest share of a layer's tracks at a mouth: [format %.0f [expr {100 * $worst}]] %"
close $report
