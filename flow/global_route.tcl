source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 7_cts $repair(corners)
read_shift_mode $repair(corners)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# SRAM pins on reserved strips
# A pin in use under a strip, or within a spacing of it, cannot be reached through the strip's
# obstruction. Each such pin gets a gap in the obstruction from the pin out through the halo,
# and the rule check still counts a pin under a strip and the wire in the gap.
set reserved_layer [$tech findLayer $rule(reserved_layer)]
set halo [dbu $floorplan(halo)]
set near [expr {$rule(reserved_half_width) + $rule(layer_min_spacing)}]
set gaps {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {$rule(reserved_layer) ni $layers} {
            continue
        }
        set pin [$iterm getBBox]
        if {[llength [reserved_strips [microns [$pin xMin]] [microns [$pin xMax]] $near]] == 0} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
            lappend gaps [list [$pin xMin] [$pin xMax] [expr {[$macro_box yMin] - $halo}] [expr {[$pin yMax] + [dbu 0.5]}] $name]
        } else {
            lappend gaps [list [$pin xMin] [$pin xMax] [expr {[$pin yMin] - [dbu 0.5]}] [expr {[$macro_box yMax] + $halo}] $name]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_layer} {
        continue
    }
    set cuts {}
    foreach gap $gaps {
        lassign $gap x0 x1 y0 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
            lappend cuts [list $y0 $y1]
        }
    }
    if {[llength $cuts] == 0} {
        continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    odb::dbObstruction_destroy $obstruction
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y0 y1
        if {$y0 > $bottom} {
            odb::dbObstruction_create $block $reserved_layer $left $bottom $right $y0
        }
        set bottom [expr {max($bottom, $y1)}]
    }
    if {$top > $bottom} {
        odb::dbObstruction_create $block $reserved_layer $left $bottom $right $top
    }
}
set report [open $reports_dir/reserved_gaps.rpt w]
puts $report "SRAM pins in use under or beside reserved $rule(reserved_layer) strips: [llength $gaps]"
foreach gap $gaps {
    puts $report "  [lindex $gap 4]"
}
close $report

# trunk nets on their own layers, where the router can hold single nets
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

# global route
set_global_routing_layer_adjustment $place(signal_layers) $route(layer_adjustment)
file delete -force $reports_dir/congestion.rpt $reports_dir/congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $reports_dir/congestion.rpt -verbose

# Timing on the global routes. Buffering for slew here put 1,319 buffers into the crowded
# channels and doubled the overflow, so only setup and hold are repaired.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

# Overflow of the route after repair, which detailed routing starts from, and of the first
# route, summed over the congestion reports' gcells. The router writes no report when nothing
# overflows.
proc report_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set source [open $file]
    set text [read $source]
    close $source
    set total 0
    set entries 0
    foreach {- count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr total $count
        incr entries
    }
    if {$entries != [regexp -all {violation type:} $text]} {
        fail "$file has entries without a congestion figure"
    }
    return $total
}
set first_overflow [report_overflow $reports_dir/congestion.rpt]
set repair_overflow [report_overflow $reports_dir/congestion_repair.rpt]
set report [open $reports_dir/global_route_overflow.rpt w]
puts $report "overflow $repair_overflow first $first_overflow after_repair $repair_overflow"
close $report

# antennas
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_antennas -report_file $reports_dir/antenna_global.rpt

estimate_parasitics -global_routing
set report [open $reports_dir/global_route.rpt w]
puts $report "corners $repair(corners), propagated clocks, global route parasitics"
close $report
report_scenes $reports_dir/global_route.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/global_route_limits.rpt

write_guides $results_dir/8_global_route.guide
source [file join [file dirname [info script]] channel_mouths.tcl]
write_stage 8_global_route
