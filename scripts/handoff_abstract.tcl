foreach name {KIT_DIR HANDOFF_DIR TOP} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set kit_dir $::env(KIT_DIR)
set out $::env(HANDOFF_DIR)
set top $::env(TOP)
set work $out/readback
file mkdir $work

read_lef $kit_dir/tech.lef
read_lef $out/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL abstract: $out/$top.lef holds no $top"
    exit 1
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]

# one port of each edge's kind: a west input on met3 and the south clock on met2
set probes {remote0_valid clk}
foreach pin $probes {
    if {[$master findMTerm $pin] eq "NULL"} {
        puts "FAIL abstract: no pin $pin"
        exit 1
    }
}

# gaps in the met4 obstruction, one of which a chip net crosses the block through
set edges {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "met4"} {
        lappend edges [list [$box xMin] [$box xMax]]
    }
}
set gaps {}
set x 0
foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge x0 x1
    if {$x0 > $x} {
        lappend gaps [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
}
if {[llength $gaps] == 0} {
    puts "FAIL abstract: the met4 obstruction leaves no track open"
    exit 1
}
lassign [lindex $gaps [expr {[llength $gaps] / 2}]] gap_left gap_right
set gap_centre [expr {($gap_left + $gap_right) / 2}]

# Tiny top with the block in its middle, one port per probe beside it and a met4 net from the
# south edge to the north one over an open track. The margin is a whole number of met4 pitches,
# so that the block's tracks fall on the top's.
set margin 18.4
set die_x [expr {round(($width + 2 * $margin) * 1000)}]
set die_y [expr {round(($height + 2 * $margin) * 1000)}]
set origin [expr {round($margin * 1000)}]
set def [open $work/tiny_top.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN tiny_top ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( $die_x $die_y ) ;"
puts $def "COMPONENTS 1 ;\n    - u_block $top + PLACED ( $origin $origin ) N ;\nEND COMPONENTS"
puts $def "PINS [expr {[llength $probes] + 2}] ;"
set y_west [expr {$die_y / 2}]
puts $def "    - chip_remote + NET chip_remote + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n        + LAYER met3 ( -300 -150 ) ( 300 150 )\n        + PLACED ( 300 $y_west ) N ;"
set x_south [expr {$die_x / 2 + 50000}]
puts $def "    - chip_clk + NET chip_clk + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n        + LAYER met2 ( -70 -300 ) ( 70 300 )\n        + PLACED ( $x_south 300 ) N ;"
set x_cross [expr {$origin + $gap_centre}]
puts $def "    - chip_cross_south + NET chip_cross + DIRECTION INOUT + USE SIGNAL\n      + PORT\n        + LAYER met4 ( -150 -300 ) ( 150 300 )\n        + PLACED ( $x_cross 300 ) N ;"
puts $def "    - chip_cross_north + NET chip_cross + DIRECTION INOUT + USE SIGNAL\n      + PORT\n        + LAYER met4 ( -150 -300 ) ( 150 300 )\n        + PLACED ( $x_cross [expr {$die_y - 300}] ) N ;"
puts $def "END PINS"
puts $def "NETS 3 ;"
puts $def "    - chip_remote ( PIN chip_remote ) ( u_block remote0_valid ) + USE SIGNAL ;"
puts $def "    - chip_clk ( PIN chip_clk ) ( u_block clk ) + USE SIGNAL ;"
puts $def "    - chip_cross ( PIN chip_cross_south ) ( PIN chip_cross_north ) + USE SIGNAL ;"
puts $def "END NETS\nEND DESIGN"
close $def

read_def $work/tiny_top.def
source $kit_dir/make_tracks.tcl
set block [ord::get_db_block]
[$block findInst u_block] setPlacementStatus FIRM

pin_access
set_routing_layers -signal met1-met4
global_route -guide_file $work/tiny_top.guide
detailed_route -output_drc $work/tiny_top_drc.rpt

# every probe net routed and connected, and no violation left
set failures 0
foreach net_name {chip_remote chip_clk chip_cross} {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL abstract: $net_name has no wire"
        incr failures
        continue
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set layers {}
    set x_min 1e12
    set x_max -1e12
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
            set x_min [expr {min($x_min, [$shape xMin])}]
            set x_max [expr {max($x_max, [$shape xMax])}]
        }
    }
    if {$net_name ne "chip_cross"} {
        puts "PASS abstract: $net_name routed to u_block on [join [lsort $layers] {, }]"
    } elseif {$layers eq "met4" && $x_min >= $origin + $gap_left && $x_max <= $origin + $gap_right} {
        puts [format "PASS abstract: chip_cross runs on met4 over the block inside the open track at x = %.2f um of the block" [expr {$gap_centre / 1000.0}]]
    } else {
        puts [format "FAIL abstract: chip_cross left the open track at x = %.2f um (layers %s, x %.2f to %.2f um in the top)" \
            [expr {$gap_centre / 1000.0}] $layers [expr {$x_min / 1000.0}] [expr {$x_max / 1000.0}]]
        incr failures
    }
}
set violations 0
if {[file exists $work/tiny_top_drc.rpt]} {
    set report [open $work/tiny_top_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$violations > 0} {
    puts "FAIL abstract: $violations router violations in $work/tiny_top_drc.rpt"
    incr failures
}
write_def $work/tiny_top_routed.def
puts "abstract: $top [format %.2f $width] x [format %.2f $height] um read into a tiny top, [expr {[llength $probes] + 1}] nets routed, $violations violations"
exit [expr {$failures > 0}]
