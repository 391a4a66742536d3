source [file join [file dirname [file normalize [info script]]] one_band.tcl]
[[ord::get_db_block] findInst u_chain_0] setDoNotTouch 1
