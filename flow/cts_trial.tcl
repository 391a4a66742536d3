source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]

set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $rule(npc_edge_masters) -left 1 -right 1
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

set macro_clocks [lift_macro_clocks]

# an aim of 0.3 ns on the sinks' slew gives stronger, shallower trees than the library's limit
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(trunk_buffer) -max_slew $cts(max_slew)

hang_macro_clocks $macro_clocks
detailed_placement

report_tree $reports_dir/cts_trial.rpt "stock tree"

write_stage 7_cts_trial
