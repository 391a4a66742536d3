set check_name "padding"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design {} rules.tcl
source $kit_dir/rules.tcl

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# padded masters by query, held against the list that the flow pads
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE" && [signal_pins $master] >= $rules(padded_min_signal_pins)} {
            lappend padded [$master getName]
        }
    }
}
set padded [lsort $padded]
set missing [lmap name $padded {expr {$name in $rule(padded_masters) ? [continue] : $name}}]
set extra [lmap name $rule(padded_masters) {expr {$name in $padded ? [continue] : $name}}]
verdict padded_masters [expr {[llength $padded] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $padded] masters with $rules(padded_min_signal_pins) or more signal pins, [llength $missing] not padded by the flow[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}], [llength $extra] padded without need"

# Fill and decap cells have no signal pins and go into free sites after placement, so they are no
# neighbours. Tap cells are placed with the rows, before any padded cell, and count as neighbours.
proc is_filler {master} {
    set type [$master getType]
    return [expr {$type eq "CORE_SPACER" || ($type eq "CORE" && [signal_pins $master] == 0)}]
}

set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
if {$site_width == 0} {
    give_up "the design has no rows"
}
set margin [expr {$rules(padding_sites) * $site_width}]

# outlines by row, west to east
set rows [dict create]
set macros {}
set checked 0
set unplaced 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
        incr fillers
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        if {[$master getName] in $padded} {
            incr unplaced
        }
        continue
    }
    set box [$inst getBBox]
    set item [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
    if {[string match BLOCK* [$master getType]]} {
        lappend macros $item
        continue
    }
    dict lappend rows [$box yMin] $item
}

set faults {}
set left_faults 0
set right_faults 0
dict for {y items} $rows {
    set items [lsort -integer -index 0 $items]
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $items $i] x0 x1 y0 y1 inst
        if {[[$inst getMaster] getName] ni $padded} {
            continue
        }
        incr checked
        set sides {}
        set near {}
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            lassign [lindex $items $j] a b
            if {$b > $x0 - $margin} {
                lappend near [lindex $items $j 4] west [expr {$x0 - $b}]
            }
            if {$a < $x0 - 100 * $margin} {
                break
            }
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $items $j] a b
            if {$a >= $x1 + $margin} {
                break
            }
            lappend near [lindex $items $j 4] east [expr {$a - $x1}]
        }
        foreach item $macros {
            lassign $item a b c d other
            if {$c < $y1 && $d > $y0 && $a < $x1 + $margin && $b > $x0 - $margin} {
                lappend near $other [expr {$a < $x0 ? "west" : "east"}] [expr {$a < $x0 ? $x0 - $b : $a - $x1}]
            }
        }
        if {[llength $near] == 0} {
            continue
        }
        foreach {other side gap} $near {
            lappend sides $side
            if {[llength $faults] < 20} {
                lappend faults "[$inst getName] ([[$inst getMaster] getName]) has [[$other getMaster] getName] [$other getName] [format %.2f [expr {$gap / double($dbu)}]] um to the $side"
            }
        }
        if {"west" in $sides} {
            incr left_faults
        }
        if {"east" in $sides} {
            incr right_faults
        }
        dict set failed $inst 1
    }
}
set failed_count [expr {[info exists failed] ? [dict size $failed] : 0}]

verdict placed [expr {$unplaced == 0}] "$unplaced padded cells without a place"
verdict padding [expr {$checked > 0 && $failed_count == 0}] \
    "$checked cells checked, $failed_count with less than $rules(padding_sites) free site ([format %.2f [expr {$margin / double($dbu)}]] um) beside them ($left_faults on the west, $right_faults on the east); $fillers fill and decap cells not counted as neighbours"
foreach line $faults {
    puts "  $line"
}

puts "padding: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
