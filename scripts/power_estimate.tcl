# Power of a stage's database on the workload at tt, for judging layout changes before sign-off
#
# Environment: KIT_DIR; ESTIMATE_DB (a stage's .odb); ESTIMATE_ACTIVITY (activity/activity.tcl of
# an earlier sign-off run, whose lines give each pin's transitions per second and share of time
# high); ESTIMATE_SPEF (tt parasitics) or, without it, ESTIMATE_PARASITICS = placement or
# global_routing; ESTIMATE_OUT, the table of instances written. The pins whose names the layout
# shares with that run take its activities; the timer carries them through the cells that the
# layout has added, such as buffers. The report names how many pins took an activity.
#
# It is an estimate: a placement's wires are priced by the flow's per-micron values, and sign-off
# measures power on its own simulation of the final netlist.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] tt_views.tcl]
require_environment {KIT_DIR ESTIMATE_DB ESTIMATE_ACTIVITY ESTIMATE_OUT SDC_FILE}
set kit_dir $::env(KIT_DIR)
read_tt_views $kit_dir
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    read_spef $::env(ESTIMATE_SPEF)
} elseif {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(ESTIMATE_PARASITICS)
} else {
    puts stderr "ERROR: neither ESTIMATE_SPEF nor ESTIMATE_PARASITICS (placement or global_routing) is given"
    exit 1
}

# activities by pin name, with the hierarchy written with dots
set source [open $::env(ESTIMATE_ACTIVITY)]
set count 0
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([string map {\\ {}} $name]) [list $density $duty]
        incr count
    }
}
close $source
if {$count == 0} {
    puts stderr "ERROR: $::env(ESTIMATE_ACTIVITY) holds no activity"
    exit 1
}
set taken 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr taken
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)] && [get_full_name $port] ni $clock_ports} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "activity taken by $taken of $pins pins"

set table [open $::env(ESTIMATE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
    set parts [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $parts end]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$parts] \t]
}
close $table
report_power
# the SRAMs as sign-off counts them: their own Liberty power and a fixed figure for each
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        incr macros
    }
}
puts [format "estimate: instances %.2f mW; with %.1f mW for each of %d SRAMs, %.2f mW" [expr {$total * 1e3}] \
    $ir(macro_mw) $macros [expr {$total * 1e3 + $macros * $ir(macro_mw)}]]
