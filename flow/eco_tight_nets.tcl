source [file join [file dirname [info script]] common.tcl]

# Nets of the base layout whose slew at the slow corner, on the sign-off extraction of its final
# stage, is within a fifth of the 0.5 ns limit. The ECO's route holds their wiring, since the
# router's detours around new cells took three such nets of release 1.2 over the limit, and their
# drivers are base cells that the ECO does not size.
set ::clock_tree_built 1
read_kit
read_db $::env(ECO_START_DB)
read_constraints
source $kit_dir/setRC.tcl
read_spef $::env(ECO_START_SPEF)
set_max_transition 0.4 [current_design]

set file $::env(ECO_TIGHT_NETS).rpt
report_check_types -max_slew -violators > $file
set source [open $file]
set pins [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\))} [read $source]]
close $source
set block [ord::get_db_block]
set names {}
foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
        lappend names [get_full_name $net]
    }
}
set names [lsort -unique $names]
set target [open $::env(ECO_TIGHT_NETS) w]
puts $target [join $names \n]
close $target
puts "nets within a fifth of the slew limit: [llength $names], from [llength $pins] pins"
