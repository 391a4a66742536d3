source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_def $::env(CASE_DEF)
foreach file $::env(CASE_SETTINGS) {
    source $file
}
set trunk_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
source [file join [file dirname [file normalize [info script]]] .. .. .. flow trunk_pin_access.tcl]
