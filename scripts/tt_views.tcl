# settings that a script outside the flow takes from its environment
proc require_environment {names} {
    foreach name $names {
        if {![info exists ::env($name)]} {
            puts stderr "ERROR: $name is not set"
            exit 1
        }
    }
}

# the kit's cell and SRAM views at tt, for the scripts that read a layout outside the flow
proc read_tt_views {kit_dir} {
    read_lef $kit_dir/tech.lef
    read_lef $kit_dir/cells.lef
    read_lef $kit_dir/macro.lef
    read_liberty $kit_dir/lib/tt_025C_1v80.lib
    read_liberty $kit_dir/lib/macro.lib
}
