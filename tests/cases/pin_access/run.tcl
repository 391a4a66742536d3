source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_lef $kit_dir/macro.lef
read_def $::env(CASE_DEF)
foreach file $::env(CASE_SETTINGS) {
    source $file
}
source [file join [file dirname [file normalize [info script]]] .. .. .. flow sram_pin_access.tcl]
