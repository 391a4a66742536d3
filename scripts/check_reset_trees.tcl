set check_name "reset trees"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design

# A reset starts at the multiplexer that its port reaches through repeaters, behind the
# synchronizer's last stage; scan_en starts at its port.
proc tree_source {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "the design has no $port port with a net"
    }
    if {$port eq "scan_en"} {
        return [list [$bterm getNet] "port $port"]
    }
    set mux [reset_mux_behind [$bterm getNet]]
    if {$mux eq ""} {
        give_up "no reset multiplexer behind $port"
    }
    return [list [[$mux findITerm [lindex [signal_pins [$mux getMaster] OUTPUT] 0]] getNet] [$mux getName]]
}

# the synchronizers' reset and set pins, on the port's net or behind repeaters on it
proc port_resets {port} {
    global block
    set found {}
    foreach load [lindex [repeater_loads [[$block findBTerm $port] getNet]] 0] {
        set iterm [lindex $load 0]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B}} {
            lappend found "[[$iterm getInst] getName]/$pin"
        }
    }
    return $found
}

set reached [dict create]
foreach {port limit} $reset_trees(levels) {
    lassign [tree_source $port] net source
    lassign [repeater_loads $net] loads repeaters
    set sinks {}
    set histogram [dict create]
    set logic 0
    set diodes 0
    foreach load $loads {
        lassign $load iterm level
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B SCE}} {
            lappend sinks [list $level "[$inst getName]/$pin"]
            dict lappend reached "[$inst getName]/$pin" $port
            dict incr histogram $level
        } elseif {[llength [signal_pins [$inst getMaster] OUTPUT]] == 0} {
            # an antenna diode loads the net but is no sink
            incr diodes
        } else {
            incr logic
        }
    }
    if {[llength $sinks] == 0} {
        verdict $port 0 "no reset, set or scan-enable pin behind $source"
        continue
    }
    lassign [lindex [lsort -integer -index 0 $sinks] end] deepest deepest_pin
    set levels [lsort -integer -stride 2 -index 0 $histogram]
    verdict $port [expr {$deepest <= $limit}] \
        "[llength $sinks] sinks behind $repeaters buffers and inverters from $source, deepest $deepest levels at $deepest_pin, limit $limit"
    puts "  sinks by level: $levels; other loads $logic, antenna diodes $diodes"
}

# Every reset, set and scan-enable pin must hang from its own source's tree. The walk above
# sees only the pins that it reaches, so a pin on a tie, behind logic or on another net is
# found here.
set resets [lmap {port limit} $reset_trees(levels) {expr {$port eq "scan_en" ? [continue] : $port}}]
set synchronizer [dict create]
foreach port $resets {
    foreach name [port_resets $port] {
        dict set synchronizer $name $port
    }
}
set total 0
set strays {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {RESET_B SET_B SCE}} {
            continue
        }
        incr total
        set name "[$inst getName]/$pin"
        if {$pin ne "SCE" && [dict exists $synchronizer $name]} {
            continue
        }
        set sources [expr {$pin eq "SCE" ? {scan_en} : $resets}]
        if {[dict exists $reached $name] && [llength [lmap port [dict get $reached $name] {expr {$port in $sources ? $port : [continue]}}]] > 0} {
            continue
        }
        set net [$iterm getNet]
        lappend strays "$name on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
}
set allowed "apart from the [dict size $synchronizer] synchronizer resets that [join $resets { and }] drive"
if {[llength $strays] == 0} {
    verdict sources 1 "$total reset, set and scan-enable pins, each on its own source's tree, $allowed"
} else {
    verdict sources 0 "[llength $strays] of $total reset, set and scan-enable pins not on their own source's tree, $allowed: [join [lrange $strays 0 4] {, }][expr {[llength $strays] > 5 ? ", ..." : ""}]"
}

puts "reset trees: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
