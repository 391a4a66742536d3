source [file join [file dirname [info script]] common.tcl]

# The patch is applied to the routed base database: the new registers, the gates of the changed
# registers' cones, the changed registers' inputs moved onto them, and the old cones' gates that
# no longer drive anything swept away.
read_kit
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source $::env(ECO_PATCH)
remove_fillers

# names of the layout by the netlist's spelling, hierarchy in dots and without escapes
proc plain_key {name} {
    return [string map {/ . \\ {}} $name]
}
set by_key [dict create]
foreach inst [$block getInsts] {
    set key [plain_key [$inst getName]]
    if {[dict exists $by_key $key]} {
        fail "[$inst getName] and [[dict get $by_key $key] getName] have one spelling in the netlist"
    }
    dict set by_key $key $inst
}
proc layout_inst {name} {
    global by_key
    set key [plain_key $name]
    if {![dict exists $by_key $key]} {
        fail "the patch names $name, which the layout lacks"
    }
    return [dict get $by_key $key]
}

# Module paths of the layout, as the netlist spells them and as the layout does: everything up to
# the last slash of an instance's name. A new register is named by the longest module path that
# starts its name, then the rest of its name with the brackets escaped, as the layout names the
# registers of a generate block.
set module_paths [dict create]
foreach inst [$block getInsts] {
    set raw [$inst getName]
    set cut [string last / $raw]
    if {$cut > 0} {
        set path [string range $raw 0 $cut]
        dict set module_paths [plain_key $path] $path
    }
}
proc module_path {name} {
    global module_paths
    set key [plain_key $name]
    set best ""
    dict for {plain raw} $module_paths {
        if {[string length $plain] > [string length $best] && [string equal -length [string length $plain] $plain $key]} {
            set best $plain
        }
    }
    if {$best eq ""} {
        return [list "" $key]
    }
    return [list [dict get $module_paths $best] [string range $key [string length $best] end]]
}
proc layout_name {name} {
    lassign [module_path $name] path rest
    return "$path[string map {\[ \\\[ \] \\\]} $rest]"
}

set net_count 0
proc new_net {} {
    global block net_count
    incr net_count
    return [odb::dbNet_create $block "eco1_net_$net_count"]
}

set patch_nets [dict create]
proc patch_net {name} {
    global patch_nets
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [new_net]
    }
    return [dict get $patch_nets $name]
}

proc resolve {reference} {
    global block
    lassign $reference kind name pin
    switch -- $kind {
        new {
            return [patch_net $name]
        }
        pin {
            set iterm [[layout_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "$name has no pin $pin in the layout"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "net $name of the patch is not in the layout"
            }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                fail "port $name of the patch is not in the layout"
            }
            # an input port's own buffer stays the port's only load
            set net [$port getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set output [[lindex $loads 0] getInst]
                foreach iterm [$output getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
    }
    fail "unknown reference $reference"
}

# new registers, as scan flops, and their unit's registers for clock, reset and scan enable
set db [ord::get_db]
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master_name connections resets
    set master [$db findMaster $master_name]
    set twin [scan_twin $master]
    if {$twin eq ""} {
        fail "$master_name has no scan twin"
    }
    set inst [odb::dbInst_create $block $twin [layout_name $name]]
    dict set by_key [plain_key $name] $inst
    lappend new_registers $inst
}

# Gates of the cones are numbered within the module that synthesis gave them, spelt as the layout
# spells that module's path, so that placement can tell which unit a gate serves.
proc unit_path {name} {
    return [lindex [module_path $name] 0]
}
set gate_count 0
set new_gates {}
foreach entry $eco_gates {
    lassign $entry name master_name inputs outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "master $master_name is not in the kit"
    }
    incr gate_count
    set inst [odb::dbInst_create $block $master "[unit_path $name]eco1_cell_$gate_count"]
    foreach output $outputs {
        lassign $output pin net
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_gates [list $inst $inputs]
}
foreach item $new_gates {
    lassign $item inst inputs
    foreach input $inputs {
        lassign $input pin reference
        [$inst findITerm $pin] connect [resolve $reference]
    }
}
foreach entry $eco_registers {
    lassign $entry name master_name connections
    set inst [layout_inst $name]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [resolve $reference]
    }
}

# changed registers onto their new cones
set old_nets {}
set moved_pins 0
foreach entry $eco_sinks {
    lassign $entry name pin reference
    set iterm [[layout_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin in the layout"
    }
    set old [$iterm getNet]
    set net [resolve $reference]
    if {$old eq $net} {
        continue
    }
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    incr moved_pins
}

# dead gates of the old cones
proc is_sweepable {inst} {
    set master [$inst getMaster]
    if {![is_standard_cell $inst] || [is_flop $master] || [$master findMTerm GCLK] ne "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    return 1
}
# an antenna diode is no load: a net left with diodes alone is dead, and its diodes go with it
proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}
set removed {}
set pending [lmap net $old_nets {$net getName}]
set swept_nets $pending
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![is_sweepable $inst]} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        lappend pending {*}$nets
        lappend swept_nets {*}$nets
    }
    set left [$net getITerms]
    if {[llength $left] > 0 && [llength [lmap iterm $left {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]] == 0} {
        foreach iterm $left {
            set diode [$iterm getInst]
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# nets whose pins changed, for the route
set touched [dict create]
foreach item $new_gates {
    foreach iterm [[lindex $item 0] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach inst $new_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach entry $eco_sinks {
    lassign $entry name pin
    dict set touched [[[[layout_inst $name] findITerm $pin] getNet] getName] 1
}
foreach name $swept_nets {
    dict set touched $name 1
}
set target [open $results_dir/e1_nets.txt w]
puts $target [join [lsort [dict keys $touched]] \n]
close $target

set report [open $reports_dir/eco_netlist.rpt w]
puts $report "registers added: [llength $new_registers]"
puts $report "gates added: $gate_count"
puts $report "register pins moved onto new cones: $moved_pins"
puts $report "gates removed: [llength $removed]"
foreach item $removed {
    puts $report "removed [join $item { }]"
}
close $report

write_stage e1_netlist
