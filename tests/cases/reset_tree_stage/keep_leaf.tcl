source [file join [file dirname [file normalize [info script]]] one_band.tcl]
[[ord::get_db_block] findInst u_reset_leaf] setDoNotTouch 1
