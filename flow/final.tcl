source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extraction.tcl]

# an ECO names its own stages
set start_stage [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "9_route_eco"}]
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "10_final"}]

set ::clock_tree_built 1
read_stage $start_stage $repair(corners)
set block [ord::get_db_block]

# fillers
filler_placement $route(fillers)
global_connect
check_placement -verbose

# holes in the routed metal
# The router closed a ring of one SRAM write net on met4 around 0.11 um2, under the least enclosed
# area of the kit's rule m4.7. A hole that one net's wires enclose is filled with that net's metal,
# and a hole between nets or cells stops the stage. The areas are the kit's, in um2.
set min_hole_area {met1 0.14 met2 0.14 met3 0.2 met4 0.2}
set holes_def $results_dir/${stage}_holes.def
write_def $holes_def
set holes [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] metal_holes.py] $holes_def {*}$min_hole_area]
set filled 0
foreach line [split $holes \n] {
    lassign $line kind net layer x0 y0 x1 y1 area
    if {$kind eq "between"} {
        fail "a $area um2 hole on $layer at ([microns $x0], [microns $y0]) between $net"
    }
    if {$kind ne "fill"} {
        continue
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
    puts "final: $area um2 hole of $net on $layer at ([microns $x0], [microns $y0]) filled"
    incr filled
}
puts "final: $filled holes filled"
file delete $holes_def

write_stage $stage
file copy -force $results_dir/$stage.def $results_dir/final.def
write_verilog $results_dir/final.v

# timing on the wires as sign-off extracts them; shorts that the router left are reported by its
# own checks
foreach corner $repair(corners) {
    read_spef -corner $corner [extract_signoff final_$corner $corner]
}
file copy -force $results_dir/final_$kit(corner).spef $results_dir/final.spef
set report [open $reports_dir/final.rpt w]
puts $report "corners $repair(corners), propagated clocks, extracted parasitics"
close $report
report_worst_slack -max -digits 3 >> $reports_dir/final.rpt
report_tns -digits 3 >> $reports_dir/final.rpt
report_worst_slack -min -digits 3 >> $reports_dir/final.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports_dir/final_paths.rpt

# trunk wires by layer
source $results_dir/trunk_nets.tcl
report_wire_length -net $trunk_nets -detailed_route -verbose -file $reports_dir/trunk_wires.rpt

report_tree $reports_dir/final_tree.rpt "routed clock tree" extracted
