proc signal_pins {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "OUTPUT") == ([$mterm getIoType] eq "OUTPUT")} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

# a buffer or an inverter: a standard cell with one signal input and one output, holding no state
proc is_buffer {master} {
    return [expr {[string match CORE* [$master getType]] && [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

# Loads of a net and of the buffers and inverters behind it, breadth first, each as {iterm level}
# with the repeaters passed as its level, and the count of repeater inputs met on the way.
proc repeater_loads {net} {
    set pending [list $net 0]
    set seen [dict create]
    set loads {}
    set repeaters 0
    while {[llength $pending] > 0} {
        set pending [lassign $pending net level]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $master]} {
                incr repeaters
                lappend pending [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet] [expr {$level + 1}]
            } else {
                lappend loads [list $iterm $level]
            }
        }
    }
    return [list $loads $repeaters]
}

# the reset multiplexer that a net reaches through repeaters: the first cell whose A1 it drives
# and that has a select and an A0 input, or empty
proc reset_mux_behind {net} {
    foreach load [lindex [repeater_loads $net] 0] {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A1" && [$inst findITerm S] ne "NULL" && [$inst findITerm A0] ne "NULL"} {
            return $inst
        }
    }
    return ""
}
