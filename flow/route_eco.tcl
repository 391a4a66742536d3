source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] held_wiring.tcl]
source [file join [file dirname [info script]] power_sizing.tcl]

# The block's own route runs from 9_detail_route with max-RC parasitics at both corners. An ECO
# names its stages, reads each corner's own RC, and names the cells that its rounds may change.
set start_stage [expr {[info exists ::env(ROUTE_ECO_START)] ? $::env(ROUTE_ECO_START) : "9_detail_route"}]
set stage [expr {[info exists ::env(ROUTE_ECO_STAGE)] ? $::env(ROUTE_ECO_STAGE) : "9_route_eco"}]
set own_rc [expr {[info exists ::env(ROUTE_ECO_CORNER_RC)] && $::env(ROUTE_ECO_CORNER_RC)}]

set ::clock_tree_built 1
read_stage $start_stage $repair(corners)
read_shift_mode $repair(corners)
set block [ord::get_db_block]

# every other cell is dont_touch and locked during the rounds, and gets its own flag and status
# back before the write
set frozen {}
set locked {}
set base_masters [dict create]
set base_places [dict create]
file delete -force $reports_dir/route_eco_sized.txt
if {[info exists ::env(ROUTE_ECO_CHANGEABLE)]} {
    set source [open $::env(ROUTE_ECO_CHANGEABLE)]
    set changeable [dict create]
    foreach name [split [read $source] \n] {
        dict set changeable $name 1
    }
    close $source
    foreach inst [$block getInsts] {
        if {[dict exists $changeable [$inst getName]]} {
            continue
        }
        dict set base_masters $inst [[$inst getMaster] getName]
        dict set base_places $inst [list {*}[$inst getLocation] [$inst getOrient]]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend frozen $inst
        }
        # the repairs' legalisation may not move them either
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

pad_cells
set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]
source $results_dir/trunk_nets.tcl
if {[info commands hook_hold_layers] ne ""} {
    hook_hold_layers $trunk_nets $rule(clock_trunk_layers)
}
# The trunk's wiring, drawn pin access included, is held while the rounds' own routes run. Unheld
# on the release 1.5 block, a round's route took a gate's output net from its drawn stack and
# reached the gate's pin by a 2 um jog on met1 and met2, which the trunk layer check fails. In an
# ECO the wiring of the nets on SRAM pins is held as well: unheld, the route of a round that took
# two nets to the upper layers moved an SRAM output's net, which then read over its capacitance
# limit.
set held_names $trunk_nets
# Held in the rounds' own routes, the trunk's wiring is still open to the router's repair, which
# holds nothing and routes 20 or more trunk nets again: on the release 1.5 block it took a net
# between two balance buffers off its met3 joint and onto met1 beside the pins. A copy of the
# trunk's wiring is therefore kept, and a trunk net that gained wires below the trunk's layers,
# its pins the same, gets it back after the last round, and the router then moves the wires that
# had taken its room. Given back whole, the 23 nets that the repair had routed again left 236
# markers; the three that had gained met1 wires left four, and a pass of the router round them
# alone, the rest of the trunk held, left one between two trunk nets.
set trunk_kept [keep_wiring $trunk_nets]
if {[dict size $base_masters] > 0} {
    foreach net [$block getNets] {
        foreach iterm [$net getITerms] {
            if {[is_macro [$iterm getInst]] && [$net getSigType] ni {POWER GROUND}} {
                lappend held_names [$net getName]
                break
            }
        }
    }
}

# the router's own extraction for its repair rounds, as in the final stage
foreach {cut ohms} $kit(cut_resistance) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 max
set extract_options [list -ext_model_file $::env(PDK_ROOT)/$kit(extraction_rules) -allow_connection_faults]

proc router_markers {file} {
    set source [open $file]
    set count [regexp -all -line {^violation type:} [read $source]]
    close $source
    return $count
}

# worst slack of each mode over both corners and every path group
proc worst_slacks {} {
    set slacks [dict create]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
        foreach {kind delay} {setup max hold min} {
            foreach path [find_timing_paths -path_delay $delay -scenes $name] {
                set slack [get_property $path slack]
                if {![dict exists $slacks $kind $mode] || $slack < [dict get $slacks $kind $mode]} {
                    dict set slacks $kind $mode $slack
                }
            }
        }
    }
    return $slacks
}

# pins over their slew or capacitance limit, in all scenes unless -scenes is given
proc limit_misses {args} {
    global results_dir stage
    set file $results_dir/${stage}_limits.txt
    report_check_types -max_slew -max_capacitance -violators {*}$args > $file
    set source [open $file]
    set text [read $source]
    close $source
    file delete $file
    return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\))} $text]]
}

# pins of macros over their slew or capacitance limit
proc macro_misses {} {
    set pins {}
    foreach pin [limit_misses] {
        set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
        if {$cell eq ""} {
            continue
        }
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [string match BLOCK* [$master getType]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set state [$net getName] [pin_signature $net]
    }
    return $state
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}

# Whether a master fits where a cell stands, on its row and clear of every other cell and of the
# sites that padded neighbours keep free. A base cell in an ECO is sized only so, since [frozen]
# placement keeps its place: legalised, two larger drivers moved by a row and by 20 um.
proc fits_in_place {inst master} {
    global rule
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set on_row 0
    set site_width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x1} {
            set on_row 1
            set site_width [[$row getSite] getWidth]
        }
    }
    if {!$on_row} {
        return 0
    }
    set padded [concat $rule(padded_masters)]
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMax] <= $y || [$box yMin] >= $y1} {
            continue
        }
        set name [[$other getMaster] getName]
        set pad 0
        if {$name in $padded || [$master getName] in $padded} {
            set pad [expr {$rule(padding_sites) * $site_width}]
        }
        if {$name in $rule(npc_edge_masters) || [$master getName] in $rule(npc_edge_masters)} {
            set pad [expr {max($pad, $site_width)}]
        }
        if {[$box xMax] + $pad > $x && [$box xMin] - $pad < $x1} {
            return 0
        }
    }
    return 1
}

# Each net that misses gets the smallest larger drive that clears it without a new miss on the
# driver's inputs. Nets that no drive clears keep their driver and are left to the buffering.
proc size_drivers {} {
    global base_masters
    set block [ord::get_db_block]
    set nets {}
    foreach pin [limit_misses] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
    }
    set sized 0
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver isFixed] || [$driver isDoNotTouch]} {
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        set input_misses 0
        foreach input $inputs {
            incr input_misses [llength [limit_misses -net $input]]
        }
        set original [[$driver getMaster] getName]
        set place [$driver getLocation]
        set kept 0
        foreach candidate [drive_masters [$driver getMaster] larger] {
            if {[dict exists $base_masters $driver]
                    && ![fits_in_place $driver [[ord::get_db] findMaster $candidate]]} {
                continue
            }
            replace_cell [$driver getName] $candidate
            if {[dict exists $base_masters $driver]} {
                $driver setLocation {*}$place
            }
            if {[llength [limit_misses -net $name]] > 0} {
                continue
            }
            set now 0
            foreach input $inputs {
                incr now [llength [limit_misses -net $input]]
            }
            if {$now <= $input_misses} {
                set kept 1
                break
            }
        }
        if {$kept} {
            incr sized
        } elseif {[[$driver getMaster] getName] ne $original} {
            replace_cell [$driver getName] $original
            if {[dict exists $base_masters $driver]} {
                $driver setLocation {*}$place
            }
        }
    }
    return $sized
}

# In an ECO, a base cell that drives a net over a limit may still be sized, or its net buffered: the
# new cells' wires beside it, or the new loads on it, raise its load. Such a cell gets its flags
# back unless its master changed, and the cells that were sized are listed for the ECO's
# configuration. It stays locked: set free to move, such a cell left its place in the router's
# repair, which took back a round that had met setup with 13 pins over a limit.
proc release_drivers {} {
    global frozen
    set released {}
    if {[llength $frozen] == 0} {
        return {}
    }
    set block [ord::get_db_block]
    set held [dict create]
    foreach inst $frozen {
        dict set held $inst 1
    }
    foreach name [missing_nets] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [dict exists $held $inst] && [is_standard_cell $inst]} {
                $inst setDoNotTouch 0
                lappend released [list $inst [[$inst getMaster] getName] [$inst getPlacementStatus]]
            }
        }
    }
    return $released
}

# In an ECO, the router's repair leaves the nets among base cells alone unless they miss a limit:
# its first round put a chain of three buffers 30 um away on a base nor4_1's net, which then read
# 0.80 ns at ss, with no room beside that cell for a larger drive.
proc hold_base_nets {} {
    global base_masters
    set kept {}
    if {[dict size $base_masters] == 0} {
        return {}
    }
    set missing [dict create]
    foreach name [missing_nets] {
        dict set missing $name 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                || [dict exists $missing [$net getName]]} {
            continue
        }
        set base_only 1
        foreach iterm [$net getITerms] {
            if {![dict exists $base_masters [$iterm getInst]]} {
                set base_only 0
                break
            }
        }
        if {$base_only && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    return $kept
}

proc hold_again {released} {
    global frozen reports_dir
    foreach item $released {
        lassign $item inst master status
        if {[[$inst getMaster] getName] eq $master} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus $status
        } else {
            set frozen [lsearch -all -inline -not -exact $frozen $inst]
        }
    }
}

proc measure {round} {
    global reports_dir stage own_rc repair kept
    dict set kept $round {}
    if {$own_rc} {
        foreach corner $repair(corners) {
            set spef [extract_signoff ${stage}_${round}_$corner $corner]
            read_spef -corner $corner $spef
            dict lappend kept $round $corner $spef
        }
    } else {
        set spef [extract_signoff ${stage}_$round]
        read_spef $spef
        dict set kept $round [list "" $spef]
    }
    set antennas [check_antennas -report_file $reports_dir/route_eco_antenna_$round.rpt]
    report_check_types -max_slew -max_capacitance -violators > $reports_dir/route_eco_limits_$round.rpt
    set figures [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        antennas $antennas slacks [worst_slacks]]
    set count [expr {[dict get $figures slew] + [dict get $figures capacitance]}]
    if {$count > 0 && [llength [limit_misses]] == 0} {
        fail "the limit report names none of the $count pins over a limit"
    }
    return $figures
}

proc report_row {report round kind figures markers changes} {
    set slacks [dict get $figures slacks]
    puts $report [format "%5s %-7s %5d %5d %5d %5d %7.3f %7.3f %7.3f %7.3f %5s %5s %5s %5s" $round $kind \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures antennas] $markers \
        [dict get $slacks setup func] [dict get $slacks setup shift] [dict get $slacks hold func] [dict get $slacks hold shift] \
        {*}$changes]
    flush $report
}

# The nets that sign-off's extraction alone reads over a limit are long data nets that cross the
# east column in its channels. Their wires go round the crowded channel on met1 and met2, at up to
# two and a half times the distance, so the wire sets the slew, and the channel rows have no room
# for a repeater. Such a net is routed again on the upper layers alone, which keeps its cells.
set upper_layers {met3 met4}

# The reset and scan_en trees are dont_touch so that repair keeps their cells, but their nets may
# be routed again: the east band's longest hops detoured round the crowded south inner channel.
proc is_tree_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(clk_reset|pclk_reset|scan_enable)_tree_\d+$} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc missing_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [limit_misses] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        set net [$block findNet [get_full_name $net]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && (![$net isDoNotTouch] || [is_tree_net $net])} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# unchanged cells, and in an ECO every base cell, keep their places while new and resized cells
# are legalised
proc place_changed {cells_before} {
    global base_masters
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && (([dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [[$inst getMaster] getName]) || [dict exists $base_masters $inst])} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    pad_cells
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# only the nets whose pins changed lose their wires
proc route_changed {nets_before round options} {
    global reports_dir
    set block [ord::get_db_block]
    dict for {name pins} [net_state] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/route_eco_congestion_$round.rpt
    detailed_route {*}$options
}

# worst setup and hold slack over both modes
proc worst_setup_hold {figures} {
    set slacks [dict get $figures slacks]
    return [list [expr {min([dict get $slacks setup func], [dict get $slacks setup shift])}] \
        [expr {min([dict get $slacks hold func], [dict get $slacks hold shift])}]]
}

proc miss_count {figures} {
    return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures antennas]}]
}

# nets over a limit routed again on the upper layers alone
proc layers_round {round options} {
    global upper_layers held_names reports_dir
    set block [ord::get_db_block]
    set nets [missing_nets]
    puts "round $round: [llength $nets] nets routed again on $upper_layers"
    hook_hold_layers $nets $upper_layers
    set held [hold_wiring $held_names]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/route_eco_congestion_$round.rpt
    detailed_route {*}$options
    release_wiring $held
    return [llength $nets]
}

# drivers of nets over a limit sized up, then placed and routed again
proc sizing_round {round options cells_before nets_before} {
    global held_names
    set held [hold_wiring $held_names]
    global_route -start_incremental
    set released [release_drivers]
    puts "round $round: [size_drivers] drivers sized up"
    hold_again $released
    place_changed $cells_before
    route_changed $nets_before $round $options
    release_wiring $held
}

proc repair_route_antennas {options} {
    global route held_names
    if {[check_antennas] > 0} {
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        set held [hold_wiring $held_names]
        detailed_route {*}$options
        release_wiring $held
    }
}

# cells resized, cells added (diodes apart), diodes and nets rerouted since a state
proc round_changes {cells_before nets_before rerouted} {
    global route
    set resized 0
    set added 0
    set diodes 0
    dict for {name master} [cell_state] {
        if {![dict exists $cells_before $name]} {
            incr added
            if {$master eq $route(diode)} {
                incr diodes
            }
        } elseif {[dict get $cells_before $name] ne $master} {
            incr resized
        }
    }
    dict for {name pins} [net_state] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            incr rerouted
        }
    }
    return [list $resized [expr {$added - $diodes}] $diodes $rerouted]
}

# a round taken back leaves the figures, markers and parasitics of the last kept round
proc take_back {round} {
    global kept kept_round figures previous markers kept_markers report
    hook_end_round 0
    set figures $previous
    set markers $kept_markers
    foreach {corner spef} [dict get $kept $kept_round] {
        if {$corner eq ""} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
    puts $report "round $round taken back"
}

lassign [split $place(signal_layers) -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(detail_iterations) -verbose 1]

# Rounds of repair on the extracted routes, each judged on sign-off's extraction. Slew,
# capacitance and antenna misses are counted together, and a round is kept only if it lowers that
# count. The router's own repair goes first, where the hooks give one. It sees the wires through
# its own extraction and leaves what only sign-off's shows. Rounds that size up the drivers of
# those nets follow, then rounds that route the nets again on the upper layers, and rounds that
# only size come last. None of these makes a new net whose wire could read over a limit.
set report [open $reports_dir/route_eco.rpt w]
puts $report "pins over slew and capacitance limits in any scene, antenna nets and router markers on the"
puts $report "routes as sign-off extracts them, worst slack (ns) of each mode, and the cells and nets that each"
puts $report "round changed"
puts $report [format "%5s %-7s %5s %5s %5s %5s %7s %7s %7s %7s %5s %5s %5s %5s" round kind slew cap ant drc \
    setup setup hold hold sized added diode nets]
puts $report [format "%5s %-7s %5s %5s %5s %5s %7s %7s %7s %7s %5s %5s %5s %5s" "" "" "" "" "" "" func shift func shift "" "" "" ""]
set kept [dict create]
set figures [measure 0]
set kept_round 0
set markers [expr {[info exists ::env(ROUTE_ECO_MARKERS)] ? $::env(ROUTE_ECO_MARKERS) : "$reports_dir/detail_route_drc.rpt"}]
report_row $report 0 - $figures [router_markers $markers] {- - - -}
set misses [miss_count $figures]
set macro_kept [expr {[dict size $base_masters] > 0 ? [macro_misses] : {}}]
set kinds {}
if {[info commands hook_repair_round] ne ""} {
    lappend kinds router
}
lappend kinds sizing
if {[info commands hook_hold_layers] ne ""} {
    lappend kinds layers sizing
}
set step 0
set kind [lindex $kinds $step]

for {set round 1} {$round <= $route(eco_rounds) + [llength $kinds]} {incr round} {
    lassign [worst_setup_hold $figures] setup hold
    if {$misses == 0 && $setup >= 0 && $hold >= 0} {
        break
    }

    set round_options [concat $route_options -output_drc $reports_dir/route_eco_drc_$round.rpt]
    file delete -force $reports_dir/route_eco_drc_$round.rpt
    set nets_before [net_state]
    set cells_before [cell_state]
    set moved 0
    if {[info commands hook_begin_round] ne ""} {
        hook_begin_round
    }

    switch $kind {
        router {
            set released [release_drivers]
            set kept_nets [hold_base_nets]
            hook_repair_round $extract_options $round_options $repair(setup_margin) $repair(hold_margin)
            foreach net $kept_nets {
                $net setDoNotTouch 0
            }
            hold_again $released
        }
        layers {
            set moved [layers_round $round $round_options]
        }
        sizing {
            sizing_round $round $round_options $cells_before $nets_before
        }
    }

    # antennas left on the detailed routes
    repair_route_antennas $round_options

    # In an ECO, a base cell that left its place, or a new miss on a macro's pin, which no round
    # can repair, takes the round back.
    set moved_base {}
    dict for {inst spot} $base_places {
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $spot} {
            lappend moved_base [$inst getName]
        }
    }

    set changes [round_changes $cells_before $nets_before $moved]
    set previous $figures
    set figures [measure $round]

    # a round that routed nothing leaves the markers as they were
    set kept_markers $markers
    if {[file exists $reports_dir/route_eco_drc_$round.rpt]} {
        set markers $reports_dir/route_eco_drc_$round.rpt
    }
    report_row $report $round $kind $figures [router_markers $markers] $changes
    set count [miss_count $figures]
    if {[llength $moved_base] > 0} {
        puts $report "round $round moved base cells: [join $moved_base {, }]"
    }
    set macro_now [expr {[dict size $base_masters] > 0 ? [macro_misses] : {}}]
    set macro_new [lmap pin $macro_now {expr {$pin in $macro_kept ? [continue] : $pin}}]
    if {[llength $macro_new] > 0} {
        puts $report "round $round left macro pins over a limit: [join $macro_new {, }]"
    }

    # A round that does not lower the count is taken back where the tool can, and the next kind
    # of round follows.
    if {$count >= $misses || [llength $moved_base] > 0 || [llength $macro_new] > 0} {
        if {[info commands hook_end_round] ne ""} {
            take_back $round
        } else {
            set kept_round $round
            set misses $count
            set macro_kept $macro_now
        }
        incr step
        if {$step >= [llength $kinds]} {
            break
        }
        set kind [lindex $kinds $step]
        continue
    }
    if {[info commands hook_end_round] ne ""} {
        hook_end_round 1
    }
    set macro_kept $macro_now
    set kept_round $round
    set misses $count
}

# Power recovery, in the block's own route only: with the limits met, cells whose outputs keep
# more setup slack than power(setup_margin) are sized down (flow/power_sizing.tcl). Changed cells
# keep their places, their nets are routed again around the held wiring, hold is repaired, and
# the round is kept only if both modes keep that setup slack, hold still meets, and no pin,
# antenna or router marker is added (specification, Power).
if {[dict size $base_masters] == 0 && $power(recover)} {
    lassign [worst_setup_hold $figures] setup hold
    if {$misses > 0 || $setup < $power(setup_margin) || $hold < 0} {
        puts $report "power round not run: $misses misses, setup [format %.3f $setup], hold [format %.3f $hold]"
    } else {
        set round [expr {$kept_round + 1}]
        while {[dict exists $kept $round]} {
            incr round
        }
        set round_options [concat $route_options -output_drc $reports_dir/route_eco_drc_$round.rpt]
        file delete -force $reports_dir/route_eco_drc_$round.rpt
        set nets_before [net_state]
        set cells_before [cell_state]
        if {[info commands hook_begin_round] ne ""} {
            hook_begin_round
        }
        set held [hold_wiring $held_names]
        global_route -start_incremental
        lassign [power_sizing $power(setup_margin) $power(size_guard) $power(size_rounds) $power(slew_aim)] sized_cells sized_steps
        puts "power round: $sized_cells cells sized down by $sized_steps steps"
        repair_timing -hold -hold_margin $repair(hold_margin) -setup_margin $power(setup_margin)
        place_changed $cells_before
        route_changed $nets_before $round $round_options
        release_wiring $held
        repair_route_antennas $round_options
        set changes [round_changes $cells_before $nets_before 0]
        set previous $figures
        set figures [measure $round]
        set kept_markers $markers
        set before_markers [router_markers $markers]
        if {[file exists $reports_dir/route_eco_drc_$round.rpt]} {
            set markers $reports_dir/route_eco_drc_$round.rpt
        }
        report_row $report $round power $figures [router_markers $markers] $changes
        set count [miss_count $figures]

        # Nets that the new routes took over a limit get their drivers sized up again, or are
        # routed again on the upper layers, within the same round.
        set fix 0
        foreach fix_kind $power(fix_kinds) {
            if {$count <= $misses} {
                break
            }
            if {$fix_kind eq "layers" && [info commands hook_hold_layers] eq ""} {
                continue
            }
            incr fix
            set fix_round ${round}f$fix
            set fix_options [concat $route_options -output_drc $reports_dir/route_eco_drc_$fix_round.rpt]
            set nets_fix [net_state]
            set cells_fix [cell_state]
            if {$fix_kind eq "layers"} {
                layers_round $fix_round $fix_options
            } else {
                sizing_round $fix_round $fix_options $cells_fix $nets_fix
            }
            set figures [measure $fix_round]
            if {[file exists $reports_dir/route_eco_drc_$fix_round.rpt]} {
                set markers $reports_dir/route_eco_drc_$fix_round.rpt
            }
            report_row $report $fix_round $fix_kind $figures [router_markers $markers] [round_changes $cells_fix $nets_fix 0]
            set count [miss_count $figures]
            dict set kept $round [dict get $kept $fix_round]
        }
        lassign [worst_setup_hold $figures] setup hold
        if {$count > $misses || $setup < $power(setup_margin) || $hold < 0
                || [router_markers $markers] > $before_markers} {
            if {[info commands hook_end_round] eq ""} {
                fail "the power round lost setup, hold, limits or routing, and the tool cannot take it back"
            }
            take_back $round
        } else {
            if {[info commands hook_end_round] ne ""} {
                hook_end_round 1
            }
            set kept_round $round
        }
    }
}

set below_trunk {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer [lindex $rule(clock_trunk_layers) 0]] getRoutingLevel]} {
        lappend below_trunk [$layer getName]
    }
}
set restored [restore_wiring $trunk_kept $below_trunk]
if {[llength $restored] > 0} {
    puts "trunk nets given their wiring back: [join $restored {, }]"
    # the wires that had moved into their room, trunk nets among them, are routed again round them
    set markers $reports_dir/route_eco_drc_restored.rpt
    set held [hold_wiring $restored]
    detailed_route {*}[concat $route_options -output_drc $markers]
    release_wiring $held
    set figures [measure restored]
    if {[info commands hook_route_markers] eq ""} {
        fail "no count of the router markers after the trunk's wiring came back (hook_route_markers)"
    }
    hook_route_markers $markers
    report_row $report restored trunk $figures [router_markers $markers] [list - - - [llength $restored]]
    if {[router_markers $markers] > 0} {
        fail "the trunk's wiring given back left [router_markers $markers] router markers ($markers)"
    }
}

# what the last round left, at each scene
puts $report ""
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report "$name: [llength [limit_misses -scenes $name]] pins over a slew or capacitance limit"
}
close $report
report_check_types -max_slew -max_capacitance -violators > $reports_dir/route_eco_limits.rpt
check_antennas -report_file $reports_dir/route_eco_antenna.rpt
file copy -force $markers $reports_dir/route_eco_drc.rpt
puts [exec cat $reports_dir/route_eco.rpt]

foreach inst $frozen {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[dict size $base_masters] > 0} {
    set file [open $reports_dir/route_eco_sized.txt w]
    dict for {inst master} $base_masters {
        if {[[$inst getMaster] getName] ne $master} {
            puts $file "sized [$inst getName] $master [[$inst getMaster] getName]"
        }
    }
    close $file
}
write_stage $stage
