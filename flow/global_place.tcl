source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan_swap

# padding rule, and room beside the tie cell, which breaks npc.2 next to some cells
set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $kit(tie_master) -left 1 -right 1

set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

global_placement -density $place(density) -random_seed $place(seed)

write_stage 4_global_place
