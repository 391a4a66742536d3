source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]

set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $kit(tie_master) -left 1 -right 1
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# The SRAM clock pins are taken off before the tree is built and hung on the register tree
# after it, so that the tree builder does not give them a macro tree of their own.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk0 clk1}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_clocks $iterm [clock_source $iterm]
                $iterm disconnect
            }
        }
    }
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(trunk_buffer) -sink_clustering_enable

# each SRAM clock pin joins the leaf net of its nearest flop on the same clock
set flop_clocks [dict create]
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict lappend flop_clocks [clock_source $pin] $pin
        }
    }
}
foreach {iterm source} $macro_clocks {
    lassign [$iterm getAvgXY] - x y
    set best ""
    set distance 1e30
    foreach pin [dict get $flop_clocks $source] {
        lassign [$pin getAvgXY] - px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $pin
        }
    }
    $iterm connect [$best getNet]
}
detailed_placement

# insertion and skew at the slow corner: arrivals without derates at every sink
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $reports_dir/cts_trial.rpt w]
puts $report "trial tree at $kit(corner), placement parasitics, no derates"
foreach clock {clk pclk} {
    set arrivals {}
    set macro_arrivals {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 && [get_full_name [get_property $pin clocks]] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[is_macro [sta::sta_to_db_inst [get_property $pin instance]]]} {
            lappend macro_arrivals [list [get_full_name $pin] $arrival]
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no sinks found on clock $clock"
    }
    set arrivals [lsort -real $arrivals]
    set latest [lindex $arrivals end]
    set earliest [lindex $arrivals 0]
    puts $report [format "%-5s sinks %6d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns" $clock [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
    foreach item $macro_arrivals {
        puts $report [format "  %s %.3f ns" {*}$item]
    }
}
close $report
puts [exec cat $reports_dir/cts_trial.rpt]
report_clock_latency -digits 3

write_stage 7_cts_trial
