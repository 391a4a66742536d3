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


# sinks of clk, traced through buffers, inverters and clock gates
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "the design has no clk port with a net"
}
set pending [list [$port getNet]]
set seen [dict create]
set sinks {}
set tree_nets {}
set buffers 0
set diodes 0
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
} elseif {$routed == [llength $tree_nets]} {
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
    give_up "$routed of [llength $tree_nets] nets of the clk tree are routed"
}
puts "corner $kit(corner), propagated clocks, no derates, parasitics $parasitics"

# arrivals of the rising edge of clk at every sink
set by_iterm [dict create]
foreach iterm $sinks {
    dict set by_iterm $iterm 1
}
set arrivals {}
set macro_lines {}
set missing {}
set found 0
foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $by_iterm $iterm]} {
        continue
    }
    incr found
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {"clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
    }
    lappend arrivals [list $arrival $name]
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
        lappend macro_lines [format "  %s %.3f ns" $name $arrival]
    }
}
verdict sinks [expr {[llength $sinks] > 0 && $found == [llength $sinks] && [llength $missing] == 0}] \
    "[llength $sinks] sink pins behind $buffers buffers ($diodes antenna diodes not counted), [llength $arrivals] with a clk arrival[expr {[llength $missing] ? ", none at [join [lrange $missing 0 7] { }]" : ""}]"

# every SRAM clock pin hangs on clk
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
        if {![dict exists $by_iterm $iterm]} {
            lappend off_tree "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict sram_clocks [expr {[llength $off_tree] == 0}] \
    "[expr {$macro_pins - [llength $off_tree]}] of $macro_pins SRAM clock pins are sinks of clk[expr {[llength $off_tree] ? ", not: [join [lrange $off_tree 0 7] { }]" : ""}]"
foreach line [lsort $macro_lines] {
    puts $line
}

if {[llength $arrivals] == 0} {
    give_up "no arrivals at the sinks of clk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
verdict insertion [expr {$latest <= $cts(insertion_limit)}] \
    [format "%.3f ns at %s, limit %.2f ns" $latest $latest_pin $cts(insertion_limit)]
verdict skew [expr {$skew <= $cts(skew_limit)}] \
    [format "%.3f ns, from %.3f ns at %s to %.3f ns, limit %.2f ns" $skew $earliest $earliest_pin $latest $cts(skew_limit)]

puts "clock tree: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
