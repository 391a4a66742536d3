source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place $repair(corners)
set block [ord::get_db_block]

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# tree
# A gate gets one leaf buffer behind it, since a gate that drives its 32 registers itself
# breaks the clock slew limit.
set macro_clocks [lift_macro_clocks]
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(trunk_buffer) \
    -max_slew $cts(max_slew) -max_skew $cts(max_skew) -apply_ndr none
hang_macro_clocks $macro_clocks

# trunk nets: every net of a tree, traced through buffers, inverters and clock gates, that
# drives a buffer or an inverter
proc is_repeater {inst} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set trunk_nets {}
set mixed_nets {}
set pending {}
foreach port {clk pclk} {
    lappend pending [[[$block findBTerm $port] getNet] getName]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    set repeaters 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr repeaters
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[[$inst findITerm GCLK] getNet] getName]
            continue
        } else {
            incr sinks
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [[$output getNet] getName]
            }
        }
    }
    if {$repeaters > 0} {
        lappend trunk_nets $name
        if {$sinks > 0} {
            lappend mixed_nets $name
        }
    }
}

# The router holds to the trunk layers only the clock nets that reach no register, so a trunk
# net with register loads would stray onto lower layers.
if {[llength $mixed_nets] > 0} {
    fail "trunk nets that also drive registers: $mixed_nets"
}

set layers [join $rule(clock_trunk_layers) :]
create_ndr -name clock_trunk -width "$layers *$cts(trunk_rule_width)"
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set file [open $results_dir/trunk_nets.tcl w]
puts $file [list set trunk_nets $trunk_nets]
close $file
puts "cts: [llength $trunk_nets] trunk nets on $layers"

pad_cells
detailed_placement

# Port budgets follow the tree, so the constraints are read once more, now against propagated
# clocks.
set ::clock_tree_built 1
read_constraints
source $kit_dir/setRC.tcl

# timing at the slow and fast corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt w]
puts $report "corners $repair(corners), propagated clocks, placement parasitics"
puts $report "trunk nets [llength $trunk_nets]"
close $report
report_worst_slack -max -digits 3 >> $reports_dir/cts.rpt
report_tns -digits 3 >> $reports_dir/cts.rpt
report_worst_slack -min -digits 3 >> $reports_dir/cts.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/cts_paths.rpt

write_stage 7_cts

report_tree $reports_dir/cts_tree.rpt "clock tree"
