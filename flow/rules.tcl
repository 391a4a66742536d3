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
file copy -force $platform/setRC.tcl $kit_dir/setRC.tcl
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
