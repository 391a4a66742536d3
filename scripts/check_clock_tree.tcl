set check_name "clock tree"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design {SDC_FILE PLATFORM_DIR} setRC.tcl [list lib/$kit(corner).lib lib/macro.lib]
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {![file exists $::env(SDC_FILE)]} {
    give_up "$::env(SDC_FILE) is missing"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate


# sinks of each clock port, traced through buffers, inverters and clock gates
set tree_nets {}
set tree_sinks [dict create]
set buffers 0
set diodes 0
set missing_ports {}
foreach port_name $io(clock_ports) {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend missing_ports $port_name
        continue
    }
    set pending [list [$port getNet]]
    set seen [dict create]
    set sinks {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output NULL
            if {[is_buffer $master]} {
                incr buffers
                set output [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
            } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[llength [signal_pins $master OUTPUT]] == 0} {
                # an antenna diode on a clock net loads it but is no sink
                incr diodes
                continue
            } else {
                lappend sinks $iterm
                continue
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    dict set tree_sinks $port_name $sinks
}
if {[llength $missing_ports] > 0} {
    give_up "the design has no net on the clock ports [join $missing_ports {, }]"
}

# Parasitics: extracted where the tree is routed, else estimated from placement. A net of the
# tree without loads (a spare leaf's) has nothing to route.
set routed 0
set loaded 0
foreach net $tree_nets {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        incr loaded
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    # the sign-off run's own extraction at this corner, where it exists
    if {![file exists $::env(CHECK_SPEF)]} {
        give_up "$::env(CHECK_SPEF) is missing"
    }
    if {$routed != $loaded} {
        give_up "[expr {$loaded - $routed}] of the tree's $loaded nets with loads are not routed"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed == $loaded} {
    if {![file exists $rcx_rules]} {
        give_up "$rcx_rules is missing"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set parasitics "extracted from the routed wires"
} elseif {$routed == 0} {
    estimate_parasitics -placement
    set parasitics "estimated from placement (the tree is not routed)"
} else {
    give_up "$routed of the trees' $loaded nets with loads are routed"
}
puts "corner $kit(corner), propagated clocks, no derates, parasitics $parasitics"

# the clock on each clock port
set port_clock [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clock [get_full_name $source] [get_name $clock]
    }
}

# arrivals of the rising edge of each port's clock at every sink of its tree
set by_iterm [dict create]
dict for {port_name sinks} $tree_sinks {
    foreach iterm $sinks {
        dict set by_iterm $iterm $port_name
    }
}
set arrivals [dict create]
set macro_lines {}
set missing [dict create]
set found [dict create]
foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $by_iterm $iterm]} {
        continue
    }
    set port_name [dict get $by_iterm $iterm]
    dict incr found $port_name
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $port_clock $port_name] || [dict get $port_clock $port_name] ni $clocks
        || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        dict lappend missing $port_name $name
        continue
    }
    dict lappend arrivals $port_name [list $arrival $name]
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
        lappend macro_lines [format "  %s %.3f ns" $name $arrival]
    }
}
dict for {port_name sinks} $tree_sinks {
    set clock [expr {[dict exists $port_clock $port_name] ? [dict get $port_clock $port_name] : "no clock"}]
    set port_found [expr {[dict exists $found $port_name] ? [dict get $found $port_name] : 0}]
    set port_arrivals [expr {[dict exists $arrivals $port_name] ? [dict get $arrivals $port_name] : {}}]
    set port_missing [expr {[dict exists $missing $port_name] ? [dict get $missing $port_name] : {}}]
    verdict sinks [expr {[llength $sinks] > 0 && $port_found == [llength $sinks] && [llength $port_missing] == 0}] \
        "$port_name: [llength $sinks] sink pins, [llength $port_arrivals] with an arrival of $clock[expr {[llength $port_missing] ? ", none at [join [lrange $port_missing 0 7] { }]" : ""}]"
}
puts "INFO trees: $buffers buffers, $diodes antenna diodes not counted as sinks"

# every SRAM clock pin hangs on clk
set clk_sinks [dict create]
foreach iterm [expr {[dict exists $tree_sinks clk] ? [dict get $tree_sinks clk] : {}}] {
    dict set clk_sinks $iterm 1
}
set macro_pins 0
set off_tree {}
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        incr macro_pins
        if {![dict exists $clk_sinks $iterm]} {
            lappend off_tree "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict sram_clocks [expr {[llength $off_tree] == 0}] \
    "[expr {$macro_pins - [llength $off_tree]}] of $macro_pins SRAM clock pins are sinks of clk[expr {[llength $off_tree] ? ", not: [join [lrange $off_tree 0 7] { }]" : ""}]"
foreach line [lsort $macro_lines] {
    puts $line
}

foreach port_name $io(clock_ports) {
    if {![dict exists $arrivals $port_name]} {
        verdict insertion 0 "$port_name: no arrivals at the sinks of $port_name"
        continue
    }
    set port_arrivals [lsort -real -index 0 [dict get $arrivals $port_name]]
    lassign [lindex $port_arrivals 0] earliest earliest_pin
    lassign [lindex $port_arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    verdict insertion [expr {$latest <= $cts(insertion_limit)}] \
        [format "%s: %.3f ns at %s, limit %.2f ns" $port_name $latest $latest_pin $cts(insertion_limit)]
    verdict skew [expr {$skew <= $cts(skew_limit)}] \
        [format "%s: %.3f ns, from %.3f ns at %s to %.3f ns, limit %.2f ns" $port_name $skew $earliest $earliest_pin $latest $cts(skew_limit)]
}

puts "clock tree: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
