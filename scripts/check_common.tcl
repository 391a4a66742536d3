source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow repeaters.tcl]
if {[info exists ::env(SETTINGS)]} {
    foreach file $::env(SETTINGS) {
        source $file
    }
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc give_up {message} {
    global check_name
    puts "FAIL setup: $message"
    puts "$check_name: FAIL"
    exit 1
}

# the database under check with the kit's views; files and libraries are named within KIT_DIR
proc open_design {{variables {}} {files {}} {libraries {}}} {
    global design kit_dir block tech dbu
    foreach name [concat CHECK_DB KIT_DIR $variables] {
        if {![info exists ::env($name)]} {
            give_up "$name is not set"
        }
    }
    set design $::env(CHECK_DB)
    set kit_dir $::env(KIT_DIR)
    set views [list $kit_dir/tech.lef $kit_dir/cells.lef $kit_dir/macro.lef]
    set files [lmap file $files {file join $kit_dir $file}]
    set libraries [lmap library $libraries {file join $kit_dir $library}]
    foreach file [concat [list $design] $views $files $libraries] {
        if {![file exists $file]} {
            give_up "$file is missing"
        }
    }

    foreach view $views {
        read_lef $view
    }
    foreach library $libraries {
        read_liberty $library
    }
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_def $design
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        give_up "$design holds no design"
    }
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    puts "design $design"
}
