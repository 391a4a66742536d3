# Trial on the routed database: SRAM pins under a reserved strip reached only by a via straight on
# the pin, inside the macro outline. The strips are obstructed over the whole die but for the pin
# shapes themselves, the nets of those pins are routed again, and the result is written for the
# reserved-track check.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(TRIAL_SOURCE)
read_constraints
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}

# SRAM pins in use on a strip, and their nets
set reserved_layer [$tech findLayer $rule(reserved_layer)]
set near [expr {$rule(reserved_half_width) + $rule(layer_min_spacing)}]
set gaps {}
set nets {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set pin [$iterm getBBox]
        set on_met4 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $reserved_layer} {
                    set on_met4 1
                }
            }
        }
        if {!$on_met4 || [llength [reserved_strips [microns [$pin xMin]] [microns [$pin xMax]] $near]] == 0} {
            continue
        }
        lappend gaps [list [$pin xMin] [$pin xMax] [$pin yMin] [$pin yMax]]
        lappend nets $net
    }
}
set nets [lsort -unique $nets]

# strips closed outside the pin shapes
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}
set die [$block getDieArea]
foreach strip [reserved_strips 0 [microns [$die xMax]]] {
    lassign $strip a b
    set left [dbu $a]
    set right [dbu $b]
    set cuts {}
    foreach gap $gaps {
        lassign $gap x0 x1 y0 y1
        if {$x1 > $left && $x0 < $right} {
            lappend cuts [list $y0 $y1]
        }
    }
    set bottom [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y0 y1
        if {$y0 > $bottom} {
            odb::dbObstruction_create $block $reserved_layer $left $bottom $right $y0
        }
        set bottom [expr {max($bottom, $y1)}]
    }
    if {[$die yMax] > $bottom} {
        odb::dbObstruction_create $block $reserved_layer $left $bottom $right [$die yMax]
    }
}

# the pins' nets routed again
remove_fillers
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/trial_pin_vias_congestion.rpt
lassign [split $place(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -output_drc $reports_dir/trial_pin_vias_drc.rpt -verbose 1

set source [open $reports_dir/trial_pin_vias_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set unrouted 0
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set report [open $reports_dir/trial_pin_vias.rpt w]
puts $report "SRAM pins on strips opened only over the pin inside the outline: [llength $gaps] pins on [llength $nets] nets"
puts $report "router markers after routing them again: $violations"
puts $report "nets left without wires: $unrouted"
close $report
puts [exec cat $reports_dir/trial_pin_vias.rpt]
write_db $results_dir/trial_pin_vias.odb
write_def $results_dir/trial_pin_vias.def
