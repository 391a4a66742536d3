source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

foreach name {KIT_DIR RESULTS_DIR} {
    if {![info exists ::env($name)]} {
        puts stderr "environment variable $name is not set"
        exit 1
    }
}
set kit_dir $::env(KIT_DIR)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $kit_dir/rules.tcl
source $kit_dir/npc_masters.tcl

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

# The SRAM has a typical view only, which serves every corner.
proc read_kit {{corners ""}} {
    global kit_dir kit
    read_lef $kit_dir/tech.lef
    read_lef $kit_dir/cells.lef
    read_lef $kit_dir/macro.lef
    if {$corners eq ""} {
        read_liberty $kit_dir/lib/$kit(corner).lib
        read_liberty $kit_dir/lib/macro.lib
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_dir/lib/$corner.lib
        read_liberty -corner $corner $kit_dir/lib/macro.lib
    }
}

# Until the constraints exist, a stage may be given a stand-in through SDC_FILE.
proc read_constraints {} {
    if {![info exists ::env(SDC_FILE)] || ![file exists $::env(SDC_FILE)]} {
        fail "SDC_FILE is not set or missing"
    }
    read_sdc -mode func $::env(SDC_FILE)
}

# The shift mode gets a scene for each corner, so that hold repair also sees the paths between
# clk and pclk, which the tester drives from one waveform in shift.
proc read_shift_mode {corners} {
    global kit_dir
    if {![info exists ::env(SHIFT_SDC_FILE)] || ![file exists $::env(SHIFT_SDC_FILE)]} {
        fail "SHIFT_SDC_FILE is not set or missing"
    }
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [list $kit_dir/lib/$corner.lib $kit_dir/lib/macro.lib]
    }
}

proc read_stage {name {corners ""}} {
    global results_dir kit_dir module_paths
    read_kit $corners
    read_db $results_dir/$name.odb
    set module_paths [read_module_paths]
    read_constraints
    source $kit_dir/setRC.tcl
}

proc read_module_paths {} {
    global results_dir
    set file [open $results_dir/modules.tcl]
    set paths [read $file]
    close $file
    return $paths
}

proc write_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
    puts "wrote $results_dir/$name.odb and .def"
}

# padding is set again before every legalisation, since it is not kept in the database
proc pad_cells {} {
    global rule kit
    set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
    set_placement_padding -masters $rule(npc_edge_masters) -left 1 -right 1
}

# worst setup and hold paths of each scene, one line a path group
proc report_scenes {file} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 >> $file
    }
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Module instances by path, read from the text of a hierarchical netlist. A module written in
# variants keeps its name with a suffix ($1, __hash), which is dropped.
proc read_hierarchy {file} {
    set source [open $file]
    set text [read $source]
    close $source
    set module ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
            set children($module) {}
            lappend modules $module
        } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
            lappend children($module) $type [string trimleft $name "\\"]
        }
    }
    set paths {}
    set top [lindex $modules end]
    set pending [list $top ""]
    while {[llength $pending] > 0} {
        set pending [lassign $pending type path]
        foreach {child name} $children($type) {
            if {![info exists children($child)]} {
                continue
            }
            set child_path [expr {$path eq "" ? $name : "$path/$name"}]
            regsub {(\$\d+|__[0-9a-f]+)$} $child {} plain
            dict lappend paths $plain $child_path
            lappend pending $child $child_path
        }
    }
    return $paths
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# leaf instances of every instance of a unit, by the path prefix of their names
proc unit_instances {unit} {
    global module_paths
    if {![dict exists $module_paths $unit]} {
        return {}
    }
    set prefixes {}
    foreach path [dict get $module_paths $unit] {
        lappend prefixes "$path/"
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc is_macro {inst} {
    return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_flop {master} {
    return [expr {[$master findMTerm D] ne "NULL" && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL")}]
}

# The scan twin of a flop carries an s before its base name and adds SCD and SCE.
proc scan_twin {master} {
    if {![is_flop $master]} {
        return ""
    }
    if {![regexp {^(.*__)(.*)$} [$master getName] -> prefix base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${prefix}s$base"]
    if {$twin eq "NULL"} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
        return ""
    }
    return $twin
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_standard_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# reserved strips as {left right} in microns that overlap the span from x0 to x1; shapes that
# only touch a strip, within a thousandth of a micron, do not overlap it
proc reserved_strips {x0 x1 {half ""}} {
    global rule
    if {$half eq ""} {
        set half $rule(reserved_half_width)
    }
    set pitch $rule(reserved_pitch)
    set first [expr {int(floor(($x0 - $half - $rule(reserved_offset)) / $pitch))}]
    set strips {}
    for {set k $first} {1} {incr k} {
        set centre [expr {$rule(reserved_offset) + $k * $pitch}]
        if {$centre - $half >= $x1 - 0.001} {
            break
        }
        if {$centre + $half > $x0 + 0.001} {
            lappend strips [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
    }
    return $strips
}

# clock port of a pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A GATE} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The SRAM clock pins are taken off before a tree is built and hung on the register tree after
# it, so that the tree builder does not give them a macro tree of their own.
proc lift_macro_clocks {} {
    set lifted {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend lifted $iterm [clock_source $iterm]
                $iterm disconnect
            }
        }
    }
    return $lifted
}

# a pin whose clock passes a clock gate on its way from the port
proc is_gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Each SRAM clock pin joins the tree at the leaf of one of its nearest ungated flops on the same
# clock, the one deepest in the tree. Given a buffer, the pin gets a leaf buffer of its own beside
# that flop's leaf buffer, on the same net, so that no wire runs from a leaf net to the macro.
# Returns the names of those buffers.
proc hang_macro_clocks {lifted {buffer ""}} {
    global cts
    set flop_clocks [ungated_clock_pins]
    set count 0
    set buffers {}
    foreach {iterm source} $lifted {
        lassign [$iterm getAvgXY] - x y
        set leaf_net [deepest_leaf [dict get $flop_clocks $source] $x $y $cts(macro_leaf_candidates)]
        set leaf_driver [net_driver $leaf_net]
        set leaf_cell ""
        if {$leaf_driver ne ""} {
            set leaf_cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$leaf_driver getName]]]
        }
        if {$buffer eq "" || $leaf_cell eq "" || ![get_property $leaf_cell is_buffer]} {
            $iterm connect $leaf_net
            continue
        }
        set name macro_clock_$count
        set inst [clock_buffer $name $buffer $x $y [[$leaf_driver findITerm A] getNet] ${name}_leaf]
        $iterm connect [[$inst findITerm X] getNet]
        lappend buffers $name
        incr count
    }
    return $buffers
}

# the clock pins of the flops behind no clock gate, by the port of their clock
proc ungated_clock_pins {} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop [$inst getMaster]]} {
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![is_gated $pin]} {
                dict lappend pins [clock_source $pin] $pin
            }
        }
    }
    return $pins
}

# Of the count pins nearest to x y (dbu), the clock net of the one with the most buffers and gates
# between it and its port, the nearest among equals. The nearest alone had put an SRAM clock pin
# on a leaf one level below its tap, 0.93 ns before the latest register at sign-off.
proc deepest_leaf {pins x y count} {
    set by_distance {}
    foreach pin $pins {
        lassign [$pin getAvgXY] - px py
        lappend by_distance [list [expr {abs($px - $x) + abs($py - $y)}] $pin]
    }
    set best ""
    set best_depth -1
    foreach item [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$count - 1}]] {
        set net [[lindex $item 1] getNet]
        set depth [net_depth $net]
        if {$depth > $best_depth} {
            set best $net
            set best_depth $depth
        }
    }
    return $best
}

# buffers, inverters and clock gates between a net and the port that drives it
proc net_depth {net} {
    set depth 0
    while {$depth < 64} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $depth
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $depth
        }
        set net [$input getNet]
        incr depth
    }
    return $depth
}

# of the pins, the one nearest to x y (dbu) by the Manhattan distance
proc nearest_pin {pins x y} {
    set best ""
    set distance Inf
    foreach pin $pins {
        lassign [$pin getAvgXY] - px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $pin
        }
    }
    return $best
}

# the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a clock buffer of the master at x y on the net parent, driving a clock net of its own
proc clock_buffer {name master x y parent net_name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# insertion and skew at the slow corner: propagated arrivals without derates at every sink, on
# placement estimates unless the caller has its own parasitics
proc report_tree {file title {parasitics placement}} {
    global kit cts
    unset_timing_derate
    set_propagated_clock [all_clocks]
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    set report [open $file w]
    puts $report "$title at $kit(corner), $parasitics parasitics, no derates"
    foreach clock [lmap c [all_clocks] {get_name $c}] {
        set arrivals {}
        set macro_arrivals {}
        foreach pin [get_pins -hierarchical *] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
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
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$latest <= $cts(insertion_limit) && $skew <= $cts(skew_limit) ? "meets" : "misses"}]
        puts $report [format "%-5s sinks %6d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns, %s %.1f and %.1f ns" \
            $clock [llength $arrivals] $latest $earliest $skew $verdict $cts(insertion_limit) $cts(skew_limit)]
        foreach item $macro_arrivals {
            puts $report [format "  %s %.3f ns" {*}$item]
        }
    }
    close $report
    puts [exec cat $file]
}
