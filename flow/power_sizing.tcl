# Sizing for power on a routed block (specification, Power)
#
# A cell whose every output keeps more setup slack than the margin by power(size_guard) takes the
# next smaller drive of its own kind (buf_4 to buf_2, sdfxtp_2 to sdfxtp_1), in its place. The
# timer then reads the design again, and each sized cell on a path that now keeps less than the
# margin, whose net's edge is now slower than power(slew_aim), or that is on a net with a pin over
# its slew or capacitance limit, gets its drive back. Rounds go on while they size cells. Clock
# cells, cells that are dont_touch or not placed, the cells on the resets' release paths, and cells
# without a smaller drive keep theirs. A smaller cell keeps its origin, so it fits where it stood.

# other drives of the same cell, by the kit's names (buf_2, buf_4, ...), with the same pins:
# the nearest first, larger or smaller
proc drive_masters {master direction} {
    if {![regexp {^(.+)_(\d+)$} [$master getName] -> base size]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp {^(.+)_(\d+)$} [$candidate getName] -> other drive] && $other eq $base
                    && ($direction eq "larger" ? $drive > $size : $drive < $size)
                    && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins
                    && [get_lib_cells -quiet [$candidate getName]] ne ""} {
                lappend found [list $drive [$candidate getName]]
            }
        }
    }
    set order [expr {$direction eq "larger" ? "-increasing" : "-decreasing"}]
    return [lmap item [lsort -integer $order -index 0 $found] {lindex $item 1}]
}

# worst setup slack over a cell's outputs; a cell without a timed output reads as none
proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cells on the release paths of the resets keep their drives. The chip times those paths
# from its own pins, and sized down in release 1.4 they asked for rst_n's release 1.0 ns earlier.
proc release_path_cells {} {
    global power
    set cells [dict create]
    foreach path [find_timing_paths -from [get_ports $power(kept_ports)] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                dict set cells [sta::sta_to_db_inst $cell] 1
            }
        }
    }
    return $cells
}

proc power_candidates {} {
    set found {}
    set kept [release_path_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
                || [dict exists $kept $inst]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        if {[llength [drive_masters $master smaller]] > 0} {
            lappend found $inst
        }
    }
    return $found
}

# worst slew over the pins of the nets that a cell drives
proc output_net_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [sta::db_net_to_sta [$iterm getNet]]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc power_sizing {margin guard max_rounds slew_aim} {
    set masters_cache [dict create]
    # every sized cell with the drives it had, the latest last
    set history [dict create]
    set total_given 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set sized 0
        foreach inst [power_candidates] {
            set slack [output_slack $inst]
            if {$slack eq "" || $slack < $margin + $guard} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![dict exists $masters_cache $master]} {
                dict set masters_cache $master [drive_masters [$inst getMaster] smaller]
            }
            dict lappend history $inst $master
            replace_cell [$inst getName] [lindex [dict get $masters_cache $master] 0]
            incr sized
        }
        if {$sized == 0} {
            break
        }
        # Sized cells on paths under the margin, and sized cells on a net with a pin over a limit,
        # take their last drive back, until none is left.
        set given 0
        for {set pass 0} {$pass < 40} {incr pass} {
            set back {}
            foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
                foreach point [get_property $path points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {$cell ne ""} {
                        lappend back [sta::sta_to_db_inst $cell]
                    }
                }
            }
            dict for {inst drives} $history {
                if {[output_net_slew $inst] > $slew_aim} {
                    lappend back $inst
                }
            }
            foreach pin [limit_misses] {
                set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
                if {$net eq ""} {
                    continue
                }
                foreach other [get_pins -quiet -of_objects $net] {
                    lappend back [sta::sta_to_db_inst [get_cells -of_objects $other]]
                }
            }
            set back [lmap inst [lsort -unique $back] {expr {[dict exists $history $inst] ? $inst : [continue]}}]
            if {[llength $back] == 0} {
                break
            }
            foreach inst $back {
                set drives [dict get $history $inst]
                replace_cell [$inst getName] [lindex $drives end]
                if {[llength $drives] == 1} {
                    dict unset history $inst
                } else {
                    dict set history $inst [lrange $drives 0 end-1]
                }
                incr given
            }
        }
        # what is still left is judged with the round on the new routes
        if {[llength $back] > 0} {
            puts "power sizing: [llength $back] sized cells still on paths under the margin or nets over a limit"
        }
        incr total_given $given
        puts [format "power sizing round %d: %d cells sized down, %d drives given back" $round $sized $given]
        if {$sized == $given} {
            break
        }
    }
    set net_down 0
    dict for {inst drives} $history {
        incr net_down [llength $drives]
    }
    return [list [dict size $history] $net_down]
}
