source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]
set check_name "reset tree stage"
source [file join [file dirname [file normalize [info script]]] .. .. .. scripts check_common.tcl]
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_liberty $kit_dir/lib/$kit(corner).lib
read_def $::env(CASE_DEF)
foreach file $::env(CASE_SETTINGS) {
    source $file
}
set block [ord::get_db_block]

# the cells that the case marks dont_touch, or that drive a net it marks, with their loads
proc output_pin {inst} {
    return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

proc loads_of {iterm} {
    return [lsort [lmap item [[$iterm getNet] getITerms] {expr {$item eq $iterm ? [continue] : "[[$item getInst] getName]/[[$item getMTerm] getName]"}}]]
}

set before [dict create]
set marked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    set output [output_pin $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[$inst isDoNotTouch] || [[$output getNet] isDoNotTouch]} {
        lappend marked [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst isDoNotTouch] [[$output getNet] getName] [loads_of $output]]
    }
}
if {[llength $marked] == 0} {
    fail "the case marks no cell or driven net dont_touch"
}

source [file join [file dirname [file normalize [info script]]] .. .. .. flow reset_trees.tcl]

# Each kept cell stays where it was, with the same master, flag, output net and loads, and its
# input now hangs from a cell that the stage built.
set faults {}
foreach item $marked {
    lassign $item name master location flag net_name loads
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name taken out"
        continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst isDoNotTouch] != $flag} {
        lappend faults "$name changed: [[$inst getMaster] getName] at ([join [$inst getLocation] {, }]), dont_touch [$inst isDoNotTouch]"
    }
    set output [output_pin $inst]
    if {[$output getNet] eq "NULL" || [[$output getNet] getName] ne $net_name || [loads_of $output] ne $loads} {
        lappend faults "$name no longer drives $net_name with its [llength $loads] loads"
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver ""
    if {[$input getNet] ne "NULL"} {
        set driver [driver_of [$input getNet]]
    }
    if {$driver eq "" || [dict exists $before [[$driver getInst] getName]]} {
        lappend faults "$name is not fed from the new tree"
    }
}
verdict kept [expr {[llength $faults] == 0 && $untouched == [llength $marked]}] \
    "[llength $marked] dont_touch cells or nets, $untouched kept on the way by the stage[expr {[llength $faults] ? ": [join $faults {, }]" : ", each cell in place with its loads and fed from the new tree"}]"

write_def $results_dir/reset_trees.def
puts "reset tree stage: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
