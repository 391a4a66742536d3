source [file join [file dirname [info script]] common.tcl]

# nets of the base layout that the patch may not load: dont_touch nets (trees, SRAM interface)
# and every net on a macro pin
read_kit
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend names [$net getName]
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_macro [$iterm getInst]]} {
            lappend names [$net getName]
            break
        }
    }
}
set target [open $::env(ECO_HELD_NETS) w]
puts $target [join [lsort $names] \n]
close $target
puts "nets held from the patch: [llength $names]"
