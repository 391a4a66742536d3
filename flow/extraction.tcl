set extraction_dir [file normalize [file dirname [info script]]]

# extraction rules of each corner: the slow corner takes the max-RC rules, as sign-off does
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
proc corner_rules {corner} {
    global kit corner_rc
    if {![dict exists $corner_rc $corner]} {
        fail "no extraction rules for corner $corner"
    }
    regsub {\.max\.} $kit(extraction_rules) ".[dict get $corner_rc $corner]." rules
    return $::env(PDK_ROOT)/$rules
}

# Routed wires are extracted by OpenROAD's extractor, as sign-off extracts them. The router's own
# extractor read single nets from 28 % less to 33 % more capacitance than sign-off on one layout,
# and sign-off read the slew at pins near the limit up to 13 % higher than the flow.
proc extract_signoff {name {corner ""}} {
    global results_dir kit_dir kit extraction_dir
    set rules [corner_rules [expr {$corner eq "" ? $kit(corner) : $corner}]]
    set def $results_dir/$name.rc.def
    set spef $results_dir/$name.spef
    write_def $def
    file delete -force $spef
    if {[catch {exec env KIT_DIR=$kit_dir EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$rules \
            openroad -no_init -no_splash -exit $extraction_dir/extract_rc.tcl \
            > $results_dir/$name.rc.log 2>@1} message] || ![file exists $spef]} {
        fail "extraction of $def stopped: $message (log $results_dir/$name.rc.log)"
    }
    file delete $def
    return $spef
}
