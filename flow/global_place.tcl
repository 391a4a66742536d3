source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan_swap
source [file join [file dirname [info script]] sram_interface.tcl]

source [file join [file dirname [info script]] register_sites.tcl]

# padding rule, and room beside the cells whose NPC stops just short of their edge (npc.2)
set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
set_placement_padding -masters $rule(npc_edge_masters) -left 1 -right 1

set_routing_layers -signal $place(signal_layers) -clock [join $rule(clock_trunk_layers) -]

# band fences; the scan swap made the flops anew, so the groups are filled here
set block [ord::get_db_block]
foreach {band units} $floorplan(bands) {
    set region [$block findRegion $band]
    if {$region eq "NULL"} {
        fail "no fence for band $band"
    }
    set group [$block findGroup $band]
    foreach unit $units {
        foreach inst [unit_instances $unit] {
            if {[is_standard_cell $inst] && [$inst getPlacementStatus] ne "FIRM"} {
                $group addInst $inst
                set fenced($inst) $band
            }
        }
    }
}

# The placer leaves no room outside the fences, so each cell outside the units (reset
# synchronizers and glue) joins the band that it has most connections to.
set joined 0
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst] || [info exists fenced($inst)] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            if {[info exists fenced([$other getInst])]} {
                dict incr votes $fenced([$other getInst])
            }
        }
    }
    set band [lindex [dict keys $floorplan(bands)] end]
    set best 0
    dict for {candidate count} $votes {
        if {$count > $best} {
            set band $candidate
            set best $count
        }
    }
    [$block findGroup $band] addInst $inst
    incr joined
}
puts "band fences: $joined cells outside the units joined the band of their neighbours"

global_placement -density $place(density) -random_seed $place(seed) -routability_driven

# Band fences hold the units apart only here. Repair and clock buffers belong to no band, and
# the legaliser would find no room for them outside the fences.
foreach band [dict keys $floorplan(bands)] {
    set region [$block findRegion $band]
    if {$region eq "NULL"} {
        fail "no fence for band $band"
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# The SRAM interface stays where it stands. Repair had moved capture flops along their late
# paths away from the read outputs, whose nets it may no longer buffer. The drivers and ties
# also keep their size. The registers placed by hand may move again in legalisation.
foreach item $wanted {
    set inst [lindex $item 5]
    set interface_cell($inst) 1
    if {![is_flop $inst]} {
        $inst setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[info exists interface_cell($inst)]} {
        continue
    }
    if {[is_standard_cell $inst] && [$inst getPlacementStatus] eq "FIRM" && [$inst getMaster] ne [[ord::get_db] findMaster $kit(tap_master)]} {
        $inst setPlacementStatus PLACED
    }
}

write_stage 4_global_place
