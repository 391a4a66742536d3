source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan_swap
source [file join [file dirname [info script]] sram_interface.tcl]

# Each tap's coefficient registers stand beside its bank's read port, in the band's half next to
# the bank. Left to the placer, the six coefficient ROMs gathered around their shared branch
# input in the middle of the band, and the coefficient nets into the partial products of every
# tap crossed it from there.
lassign $place(tap_registers) register_prefix register_width register_unit
set register_band ""
foreach {band units} $floorplan(bands) {
    if {$register_unit in $units} {
        set register_band $band
    }
}
set band_region [$block findRegion $register_band]
if {$band_region eq "NULL"} {
    fail "no fence for the band of $register_unit"
}
set band_box [lindex [$band_region getBoundaries] 0]
set band_low [$band_box xMin]
set band_high [$band_box xMax]
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        set bank_macro([string map {\\ {}} [$inst getName]]) $inst
    }
}
set register_count 0
foreach inst [$block getInsts] {
    if {![regexp "^$register_prefix\\\\?\\\[(\\d+)" [$inst getName] -> index]} {
        continue
    }
    set tap [expr {$index / $register_width}]
    set bank_name [format $place(tap_bank) $tap]
    if {![info exists bank_macro($bank_name)]} {
        fail "no bank $bank_name for [$inst getName]"
    }
    set macro $bank_macro($bank_name)
    set read_pin [$macro findITerm $interface(read_pin)]
    lassign [$read_pin getAvgXY] - pin_x pin_y
    set macro_box [$macro getBBox]
    set share [expr {[$macro_box xMax] <= $band_low ? 0.25 : 0.75}]
    set target [expr {round($band_low + $share * ($band_high - $band_low))}]
    set candidates {}
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {$x1 > $band_low && $x0 < $band_high} {
            lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $pin_y)}] $entry]
        }
    }
    set candidates [lmap item [lsort -integer -index 0 $candidates] {lindex $item 1}]
    set spot [find_spot [$inst getMaster] $target $candidates $band_low $band_high]
    if {$spot eq ""} {
        fail "no room for [$inst getName] near its bank"
    }
    put $inst $spot
    incr register_count
}
if {$register_count == 0} {
    fail "no registers match $register_prefix"
}
puts "coefficient registers placed beside their banks: $register_count"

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

# the SRAM interface may move again in legalisation, if repair needs room beside it
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst] && [$inst getPlacementStatus] eq "FIRM" && [$inst getMaster] ne [[ord::get_db] findMaster $kit(tap_master)]} {
        $inst setPlacementStatus PLACED
    }
}

write_stage 4_global_place
