foreach name {KIT_DIR HANDOFF_DIR TOP HANDOFF_CORNERS} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set kit_dir $::env(KIT_DIR)
set out $::env(HANDOFF_DIR)
set top $::env(TOP)
set corners $::env(HANDOFF_CORNERS)
set failures 0
proc verdict {ok message} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr failures
    }
}

# layout-versus-schematic netlist: every cell and macro pin of a supply on VDD or VSS
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_lef $kit_dir/macro.lef
read_verilog $out/$top.lvs.v
link_design $top
set block [ord::get_db_block]
set counts [dict create]
set loose 0
foreach inst [$block getInsts] {
    dict incr counts [expr {[string match *__tapvpwrvgnd_* [[$inst getMaster] getName]] ? "taps" : [string match BLOCK* [[$inst getMaster] getType]] ? "macros" : "cells"}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr loose
            }
        }
    }
}
verdict [expr {$loose == 0 && [dict exists $counts macros]}] "netlist $top.lvs.v: [dict get $counts cells] cells, [dict get $counts taps] taps, [dict get $counts macros] macros, $loose supply pins off VDD and VSS"
ord::clear

# timing netlist with each corner's parasitics
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_lef $kit_dir/macro.lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit_dir/lib/$corner.lib
    read_liberty -corner $corner $kit_dir/lib/macro.lib
}
read_verilog $out/$top.v
link_design $top
puts "netlist $top.v: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets"
foreach corner $corners {
    read_spef -corner $corner $out/${top}_$corner.spef
    puts "parasitics ${top}_$corner.spef: [exec grep -c {^\*D_NET} $out/${top}_$corner.spef] nets"
}

# a driver without parasitics counts only where its net has a load, since unused outputs get no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unused 0
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads] == 0} {
        incr unused
    } else {
        lappend missing $name
    }
}
verdict [expr {[llength $missing] == 0}] "parasitics: [llength $missing] loaded nets without parasitics[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}], $unused unused outputs without wire"

# the mode's own constraints on the hand-off netlist, one corner at a time
set ::clock_tree_built 1
read_sdc $out/${top}_func.sdc
foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "timing func %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
}
puts "readback: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
