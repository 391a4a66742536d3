source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set out $::env(HANDOFF_DIR)

# abstract and constraints
if {![info exists ::env(HANDOFF_CORNER)]} {
    read_stage 10_final
    write_abstract_lef -bloat_occupied_layers $out/$kit(top).lef
    write_sdc $out/$kit(top).sdc
    exit 0
}

# One corner a session, since a view written with several corners loaded mixes their delays.
# The ports' driving cells are left out, so that the view's arcs start at its own pins.
set corner $::env(HANDOFF_CORNER)
read_kit [list $corner]
read_db $results_dir/10_final.odb
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set model_sdc $out/model_$corner.sdc
set file [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $file $line
    }
}
close $file
read_sdc $model_sdc
read_spef $results_dir/final.spef
write_timing_model -corner $corner -library_name $kit(top)_$corner $out/$kit(top)_$corner.lib
