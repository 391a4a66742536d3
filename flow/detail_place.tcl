source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan_stitch
set block [ord::get_db_block]

set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $rule(npc_edge_masters) -left 1 -right 1
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# port buffers
# Synthesis leaves the ports on registers and gates, and until now only hold repair put cells on
# the ports that have hold paths. The APB ports have none, so every signal port gets its buffer
# here; the clock ports keep their trees.
buffer_ports -inputs -outputs

# A tie cell for each load, beside it. Synthesis gives a constant one tie cell for all its loads;
# one such net ran from the west edge to the crossbar's round_seen register, and repair's chain of
# buffers along it left three pins up to 0.57 ns against the 0.5 ns slew limit at sign-off, which
# times constant nets while the flow's timer passes them by.
repair_tie_fanout -separation $place(tie_separation) $kit(tie_master)/HI
repair_tie_fanout -separation $place(tie_separation) $kit(tie_master)/LO

# design rules
estimate_parasitics -placement
set_max_fanout $repair(max_fanout) [current_design]
repair_design
detailed_placement

# setup at the slow corner, with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin)

# The resets and scan_en get trees of their own in place of the repair's buffers, and later
# repair keeps out of them. They are built after repair, because repair without their paths left
# other buffers in the east column's inner channel that took it two tracks over at global route.
source [file join [file dirname [info script]] reset_trees.tcl]
detailed_placement
check_placement -verbose

# scan_en must now reach its flops through buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [expr {[llength [$scan_enable getITerms]]}]
if {$fanout > $scan(enable_max_fanout)} {
    fail "scan_en still drives $fanout pins directly"
}

estimate_parasitics -placement
set report [open $reports_dir/detail_place.rpt w]
puts $report "corner $kit(corner), ideal clocks, placement parasitics"
puts $report "scan_en drives $fanout pins"
close $report
report_worst_slack -max -digits 3 >> $reports_dir/detail_place.rpt
report_tns -digits 3 >> $reports_dir/detail_place.rpt
report_worst_slack -min -digits 3 >> $reports_dir/detail_place.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/detail_place_paths.rpt

write_stage 6_detail_place
write_verilog $results_dir/6_detail_place.v
