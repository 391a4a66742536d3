source [file join [file dirname [info script]] settings.tcl]

foreach name {PDK_ROOT PLATFORM_DIR KIT_DIR} {
    if {![info exists ::env($name)]} {
        puts stderr "rules: environment variable $name is not set"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $kit_dir/lib

# plain copies
file copy -force $platform/lef/sky130_fd_sc_hd.tlef $kit_dir/tech.lef
file copy -force $platform/lef/sky130_fd_sc_hd_merged.lef $kit_dir/cells.lef
file copy -force $platform/make_tracks.tcl $kit_dir/make_tracks.tcl
foreach corner $kit(corners) {
    file copy -force $cell_libs/sky130_fd_sc_hd__$corner.lib $kit_dir/lib/$corner.lib
}

# The macro LEF has no antenna values, so the router cannot protect nets into it.
# Give every input pin a gate area.
set in [open $macro_dir/lef/$kit(macro).lef]
set out [open $kit_dir/macro.lef w]
set direction ""
while {[gets $in line] >= 0} {
    if {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        puts $out $line
        if {$direction eq "INPUT"} {
            puts $out "      ANTENNAGATEAREA 0.06 ;"
        }
        continue
    }
    puts $out $line
}
close $in
close $out

# The macro's 0.04 ns limit on address and mask slew is met by no cell and stops repair.
# The constraints bound these pins instead.
set in [open $macro_dir/lib/$kit(macro_lib).lib]
set out [open $kit_dir/lib/macro.lib w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
puts "rules: dropped $dropped macro pin slew limits"

# padded cells by query
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $rules(padded_min_signal_pins)} {
            lappend padded [$master getName]
        }
    }
}
set padded [lsort $padded]
puts "rules: [llength $padded] cells with $rules(padded_min_signal_pins) or more signal pins"
foreach required {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__fa_1} {
    if {$required ni $padded} {
        puts stderr "rules: $required should be padded and is not"
        exit 1
    }
}

# reserved tracks from the technology
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $rules(reserved_layer)]
set dbu [$tech getDbUnitsPerMicron]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set offset [expr {[$layer getOffsetX] / double($dbu)}]
set min_width [expr {[$layer getMinWidth] / double($dbu)}]
set min_spacing [expr {[$layer getSpacing] / double($dbu)}]
set half_width(width) [expr {$min_width / 2.0}]
set half_width(spacing) [expr {$min_width / 2.0 + $min_spacing}]
if {![info exists half_width($rules(reserved_keepout))]} {
    puts stderr "rules: reserved_keepout must be width or spacing"
    exit 1
}

# wire estimates from the extraction rules
# A table is kept under its layer level and surroundings ("4 OVER 3 UNDER 5"). Each row holds a
# spacing in um, the coupling and fringe capacitance of one side in pF/um, and a resistance; the
# RESOVER table gives the resistance of a wire of least width in kohm/um.
set rc_rules $::env(PDK_ROOT)/$kit(extraction_rules)
set in [open $rc_rules]
set rc_tables [dict create]
set table ""
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER) (\d.*)$} $line -> level kind context]} {
        set table "$level $kind $context"
        dict set rc_tables $table {}
    } elseif {[string match "END DIST*" $line]} {
        set table ""
    } elseif {$table ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        dict lappend rc_tables $table $line
    }
}
close $in

set out [open $kit_dir/setRC.tcl w]
puts $out "# derived by flow/rules.tcl from $rc_rules"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    set below [expr {$level - 1}]
    set above [expr {$level + 1}]
    set rows {}
    foreach context [list "OVER $below UNDER $above" "UNDER $above" "OVER $below"] {
        if {[dict exists $rc_tables "$level $context"]} {
            set rows [dict get $rc_tables "$level $context"]
            break
        }
    }
    if {[llength $rows] == 0 || ![dict exists $rc_tables "$level RESOVER 0"]} {
        puts stderr "rules: $rc_rules has no tables for [$layer getName]"
        exit 1
    }
    lassign [lindex $rows 0] - near_coupling near_fringe
    lassign [lindex $rows end] - - far_fringe
    set neighbours $kit(estimate_neighbours)
    set capacitance [expr {$neighbours * ($near_coupling + $near_fringe) + (2 - $neighbours) * $far_fringe}]
    set resistance [lindex [dict get $rc_tables "$level RESOVER 0"] 0 3]
    puts $out [format "set_layer_rc -layer %s -capacitance %.5e -resistance %.5e" [$layer getName] $capacitance $resistance]
    puts [format "rules: %s %.3f fF/um %.3f ohm/um" [$layer getName] [expr {$capacitance * 1e3}] [expr {$resistance * 1e3}]]
}
foreach {cut ohms} $kit(cut_resistance) {
    puts $out [format "set_layer_rc -via %s -resistance %.4e" $cut [expr {$ohms / 1000.0}]]
}
puts $out "set_wire_rc -signal -layers [list $kit(signal_layers)]"
puts $out "set_wire_rc -clock -layers [list $kit(clock_leaf_layers)]"
close $out

set out [open $kit_dir/rules.tcl w]
puts $out "# written by flow/rules.tcl"
puts $out "set rule(padded_masters) [list $padded]"
puts $out "set rule(padding_sites) $rules(padding_sites)"
puts $out "set rule(clock_trunk_layers) [list $rules(clock_trunk_layers)]"
puts $out "set rule(reserved_layer) $rules(reserved_layer)"
puts $out "set rule(reserved_pitch) [format %.3f [expr {$pitch * $rules(reserved_every)}]]"
puts $out "set rule(reserved_offset) [format %.3f [expr {$offset + $pitch * $rules(reserved_first)}]]"
puts $out "set rule(reserved_keepout) $rules(reserved_keepout)"
puts $out "set rule(reserved_half_width) [format %.3f $half_width($rules(reserved_keepout))]"
puts $out "set rule(reserved_half_widths) [list [list width [format %.3f $half_width(width)] spacing [format %.3f $half_width(spacing)]]]"
puts $out "set rule(layer_min_spacing) [format %.3f $min_spacing]"
close $out
puts "rules: reserved $rules(reserved_layer) track every [format %.2f [expr {$pitch * $rules(reserved_every)}]] um, keep-out half-width [format %.3f $half_width($rules(reserved_keepout))] um"
