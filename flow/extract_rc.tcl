# Extraction of a routed DEF by OpenROAD's extractor, the one that sign-off uses; run by openroad,
# with the layout and the results named in the environment.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count 1

foreach name {KIT_DIR EXTRACT_DEF EXTRACT_SPEF EXTRACT_RULES} {
    if {![info exists ::env($name)]} {
        puts stderr "ERROR: environment variable $name is not set"
        exit 1
    }
}
read_lef $::env(KIT_DIR)/tech.lef
read_lef $::env(KIT_DIR)/cells.lef
read_lef $::env(KIT_DIR)/macro.lef
read_def $::env(EXTRACT_DEF)

# the tech LEF gives the vias no resistance
foreach {cut ohms} $kit(cut_resistance) {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
