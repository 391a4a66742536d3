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
    -max_slew $cts(max_slew) -max_skew $cts(max_skew) -sink_clustering_size $cts(sink_cluster_size) \
    -apply_ndr none
hang_macro_clocks $macro_clocks $cts(macro_leaf_buffer)

# pclk delayed to clk's insertion
# In shift the tester drives clk and pclk from one waveform, so a pclk tree far earlier than
# clk's would leave every path between them short by the difference. Delay cells at the pclk
# port bring its mean arrival to within one cell of clk's, and never past it.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

estimate_parasitics -placement
set pclk_port [$block findBTerm pclk]
set pin_box [$pclk_port getBBox]
set location [list [microns [$pin_box xMin]] [microns [expr {[$pin_box yMin] + [dbu $floorplan(core_margin)]}]]]
set gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
set delay_cells 0
set step 0.0
while {$gap > $step} {
    insert_buffer -buffer_cell $cts(delay_buffer) -net [get_nets [[$pclk_port getNet] getName]] \
        -location $location -buffer_name pclk_delay_$delay_cells -net_name pclk_delay_$delay_cells
    incr delay_cells
    estimate_parasitics -placement
    set next [expr {[mean_arrival clk] - [mean_arrival pclk]}]
    set step [expr {$gap - $next}]
    if {$step <= 0} {
        fail "a delay cell at the pclk port does not delay pclk"
    }
    set gap $next
}
puts "cts: $delay_cells delay cells on pclk, mean arrival [format %.3f $gap] ns before clk's"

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
read_shift_mode $repair(corners)
source $kit_dir/setRC.tcl

# A buffer at every port, so that no port wire reaches logic directly; the placement's repair
# buffers only long port nets.
buffer_ports

# timing at the slow and fast corners, in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(tree_setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt w]
puts $report "corners $repair(corners), propagated clocks, placement parasitics"
puts $report "trunk nets [llength $trunk_nets]"
close $report
report_scenes $reports_dir/cts.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/cts_paths.rpt

write_stage 7_cts

report_tree $reports_dir/cts_tree.rpt "clock tree"
