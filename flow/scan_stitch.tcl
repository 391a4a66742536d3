source [file join [file dirname [info script]] common.tcl]

read_stage 4_global_place
set block [ord::get_db_block]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# serpentine through columns of the given width, upward in even columns
proc serpentine {insts width} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {int(floor($x / $width))}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# scan flops by clock
set main {}
set tail {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set source [clock_source $clock_pin]
    switch -- $source {
        clk { lappend main $inst }
        pclk { lappend tail $inst }
        default { fail "scan flop [$inst getName] is clocked from '$source'" }
    }
}
set total [expr {[llength $main] + [llength $tail]}]
set chains $scan(chains)
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
for {set c 0} {$c < $chains} {incr c} {
    set size($c) [expr {$base + ($c < $extra ? 1 : 0)}]
}
set last [expr {$chains - 1}]
if {[llength $tail] > $size($last)} {
    fail "[llength $tail] pclk flops do not fit in one chain of $size($last)"
}

# first stages of the synchronizers, whose Q feeds another flop of the same synchronizer
set first_stage [dict create]
foreach module $scan(sync_modules) {
    if {![dict exists $module_paths $module]} {
        continue
    }
    foreach path [dict get $module_paths $module] {
        set prefix "$path/"
        set flops {}
        foreach inst [concat $main $tail] {
            if {[string equal -length [string length $prefix] $prefix [plain_name [$inst getName]]]} {
                lappend flops $inst
            }
        }
        foreach inst $flops {
            set q [[$inst findITerm Q] getNet]
            if {$q eq "NULL"} {
                continue
            }
            foreach sink [$q getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [$sink getInst] in $flops} {
                    dict set first_stage $inst 1
                }
            }
        }
    }
}

# chains by location, west to east
set main_sorted [lsort -real -index 1 [lmap inst $main {list $inst [lindex [location $inst] 0]}]]
set main_sorted [lmap item $main_sorted {lindex $item 0}]
set start 0
for {set c 0} {$c < $chains} {incr c} {
    set count [expr {$c == $last ? $size($c) - [llength $tail] : $size($c)}]
    set members [lrange $main_sorted $start [expr {$start + $count - 1}]]
    incr start $count
    set order($c) [serpentine $members $scan(column_width)]
    set tail_order($c) {}
}
set tail_order($last) [serpentine $tail $scan(column_width)]

# No chain may end on a synchronizer's first stage, and none may hand one to the lockup latch,
# whose D would be a second load of that stage in functional mode.
proc ends_well {list} {
    global first_stage
    return [expr {[llength $list] > 0 && ![dict exists $first_stage [lindex $list end]]}]
}
for {set c 0} {$c < $chains} {incr c} {
    foreach name {order tail_order} {
        upvar 0 ${name}($c) list
        if {[llength $list] == 0 || [ends_well $list]} {
            continue
        }
        for {set i [expr {[llength $list] - 2}]} {$i >= 0} {incr i -1} {
            if {![dict exists $first_stage [lindex $list $i]]} {
                set moved [lindex $list $i]
                set list [lreplace $list $i $i]
                lappend list $moved
                break
            }
        }
        if {![ends_well $list]} {
            fail "chain $c can only end on a synchronizer's first stage"
        }
    }
}

# stitch
set lockup [[ord::get_db] findMaster $scan(lockup_master)]
set report [open $reports_dir/scan_chains.rpt w]
puts $report "synchronizer first stages kept off the chain ends: [dict size $first_stage]"
for {set c 0} {$c < $chains} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "scan_in\[$c\] or scan_out\[$c\] is not a port"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        $scan_in connect $net
    }
    set previous ""
    foreach inst $order($c) {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
        set previous $inst
    }

    # The lockup latch holds the last clk flop's bit for half a cycle, so that the pclk flops
    # behind it, on one tester clock in shift, cannot take it early.
    set latch ""
    if {[llength $tail_order($c)] > 0} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$c"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        lassign [location $previous] x y
        $latch setLocation [dbu $x] [dbu $y]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_lockup_${c}_q"]
        [$latch findITerm Q] connect $net
        foreach inst $tail_order($c) {
            [$inst findITerm SCD] connect $net
            set net [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
        }
    }

    # scan_out leaves its tie and takes the chain's last Q
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $old
            foreach driver $drivers {
                set used 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }

    set length [expr {[llength $order($c)] + [llength $tail_order($c)]}]
    set last_flop [lindex [concat $order($c) $tail_order($c)] end]
    puts $report "chain $c: $length flops ([llength $tail_order($c)] pclk behind [expr {$latch eq "" ? "no latch" : [$latch getName]}]), from [[lindex $order($c) 0] getName] to [$last_flop getName]"
}
close $report
global_connect
puts [exec cat $reports_dir/scan_chains.rpt]

write_stage 5_scan_stitch
