source [file join [file dirname [file normalize [info script]]] one_band.tcl]
[[ord::get_db_block] findNet reset_root] setDoNotTouch 1
