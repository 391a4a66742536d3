set here [file dirname [file normalize [info script]]]
source $here/../../../flow/settings.tcl
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
read_lef $kit_dir/macro.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip $kit(top)]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc dbu {um} { return [expr {round($um * $::dbu)}] }

# outline: three columns of three macros, bands of 40 um, channels of 40 um
set macro [$db findMaster $kit(macro)]
set width [expr {[$macro getWidth] / double($dbu)}]
set height [expr {[$macro getHeight] / double($dbu)}]
set halo $floorplan(halo)
set band 40.02
set channel 40.0
set core_x0 11.96
set core_y0 10.88
set core_x1 [expr {$core_x0 + 4 * $band + 3 * ($width + 2 * $halo)}]
set rows [expr {int(ceil((3 * $height + 4 * $channel) / 2.72))}]
set core_y1 [expr {$core_y0 + $rows * 2.72}]
set die_x1 [expr {$core_x1 + 11.96}]
set die_y1 [expr {$core_y1 + 10.88}]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/make_tracks.tcl
set channel [expr {($core_y1 - $core_y0 - 3 * $height) / 4.0}]

set index 0
set column_x $core_x0
set macros {}
foreach {name entry} $floorplan(columns) {
    set column_x [expr {$column_x + $band}]
    set orient [lindex $entry 0]
    for {set row 0} {$row < 3} {incr row} {
        set inst [odb::dbInst_create $block $macro "bank_$index"]
        $inst setOrient $orient
        $inst setLocation [dbu [expr {$column_x + $halo}]] [dbu [expr {$core_y0 + $channel + $row * ($height + $channel)}]]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
        lappend macros $inst
        incr index
    }
    set x0 [dbu $column_x]
    set x1 [dbu [expr {$column_x + $width + 2 * $halo}]]
    set edges [list [dbu $core_y0]]
    foreach inst [lrange $macros end-2 end] {
        set box [$inst getBBox]
        lappend edges [expr {[$box yMin] - [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
    }
    lappend edges [dbu $core_y1]
    foreach {y0 y1} $edges {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    }
    set column_x [expr {$column_x + $width + 2 * $halo}]
}

# ports
proc port {name direction} {
    set net [odb::dbNet_create $::block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    return $bterm
}
foreach name {remote0_valid remote1_valid remote2_valid remote3_valid clk scan_en test_mode} {
    port $name INPUT
}
foreach name {sector0_valid sector1_valid apb_pready} {
    port $name OUTPUT
}
port pclk INPUT
for {set c 0} {$c < $scan(chains)} {incr c} {
    port "scan_in\[$c\]" INPUT
    port "scan_out\[$c\]" OUTPUT
}
set step [expr {($die_y1 - 100) / 3}]
for {set r 0} {$r < 4} {incr r} {
    place_pin -pin_name remote${r}_valid -layer $io(horizontal_layer) -location [list 0 [expr {$die_y1 - 50 - $r * $step}]] -force_to_die_boundary
}
place_pin -pin_name sector0_valid -layer $io(horizontal_layer) -location [list $die_x1 [expr {$die_y1 - 50}]] -force_to_die_boundary
place_pin -pin_name sector1_valid -layer $io(horizontal_layer) -location [list $die_x1 50] -force_to_die_boundary
place_pin -pin_name clk -layer $io(vertical_layer) -location [list [expr {$die_x1 / 2}] 0] -force_to_die_boundary
# APB ports under the band that holds the register file
set apb_band 0
foreach {name units} $floorplan(bands) {
    if {$io(south_east_unit) in $units} {
        break
    }
    incr apb_band
}
set apb_x [expr {$core_x0 + $apb_band * ($band + $width + 2 * $halo)}]
place_pin -pin_name pclk -layer $io(vertical_layer) -location [list [expr {$apb_x + 10}] 0] -force_to_die_boundary
place_pin -pin_name apb_pready -layer $io(vertical_layer) -location [list [expr {$apb_x + 30}] 0] -force_to_die_boundary
set x 30
foreach name [concat scan_en test_mode [lmap c [lsort -integer [lsearch -all [lrepeat $scan(chains) x] x]] {list "scan_in\[$c\]" "scan_out\[$c\]"}]] {
    foreach pin $name {
        place_pin -pin_name $pin -layer $io(vertical_layer) -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + 10}]
    }
}

# eight chains of two scan flops
set flop [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
for {set c 0} {$c < $scan(chains)} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    for {set k 0} {$k < 2} {incr k} {
        set inst [odb::dbInst_create $block $flop "flop_${c}_$k"]
        $inst setLocation [dbu [expr {20 + 10 * $k}]] [dbu [expr {100 + 2.72 * 4 * $c}]]
        $inst setPlacementStatus PLACED
        [$inst findITerm SCD] connect $net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SCE] connect $enable
        if {$k == 1} {
            set net [[$block findBTerm "scan_out\[$c\]"] getNet]
        } else {
            set net [odb::dbNet_create $block "chain_${c}_$k"]
        }
        [$inst findITerm Q] connect $net
    }
}

proc save {name} {
    set file $::here/$name.def
    write_def $file
    set in [open $file]
    set text [read $in]
    close $in
    set out [open $file w]
    puts $out "# generated by tests/cases/placed_check/make_cases.tcl"
    puts -nonewline $out $text
    close $out
}

# The base design passes under settings.tcl, which takes its die as the frozen outline, since
# nine macros leave no room for a small design in the block's own.
set cells 0.0
foreach inst [$block getInsts] {
    if {![string match BLOCK* [[$inst getMaster] getType]]} {
        set box [$inst getBBox]
        set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
}
set core [$block getCoreArea]
set keepout [expr {9.0 * ([dbu $width] + 2 * [dbu $halo]) * ([dbu $height] + 2 * [dbu $halo])}]
set utilization [expr {$cells / (double([$core getDX]) * [$core getDY] - $keepout)}]
set out [open $here/settings.tcl w]
puts $out "# generated by tests/cases/placed_check/make_cases.tcl"
puts $out "set floorplan(utilization) [format %.6f $utilization]"
set die_box [$block getDieArea]
set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts $out "set floorplan(die) {[format %.2f [expr {[$die_box getDX] / double($per_micron)}]] [format %.2f [expr {[$die_box getDY] / double($per_micron)}]]}"
close $out
save base

# one fault in each case, undone after it is written
set victim [lindex $macros 1]
set saved_halo [list [[$victim getHalo] xMin] [[$victim getHalo] yMin] [[$victim getHalo] xMax] [[$victim getHalo] yMax]]
odb::dbBox_destroy [$victim getHalo]
save halo
odb::dbBox_create $victim {*}$saved_halo

$victim setPlacementStatus PLACED
$victim setOrient MX
save orientation
$victim setOrient [lindex [dict get $floorplan(columns) west] 0]
$victim setPlacementStatus FIRM

set blockage [lindex [$block getBlockages] 5]
set box [$blockage getBBox]
set saved_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBlockage_destroy $blockage
save channel
[odb::dbBlockage_create $block {*}$saved_box] setSoft

set pin [lindex [[$block findBTerm remote2_valid] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set saved_pin [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
place_pin -pin_name remote2_valid -layer $io(vertical_layer) -location [list 20 0] -force_to_die_boundary
save pin_side
place_pin -pin_name remote2_valid -layer $io(horizontal_layer) -location [list 0 [expr {$die_y1 - 50 - 2 * $step}]] -force_to_die_boundary

place_pin -pin_name remote0_valid -layer $io(horizontal_layer) -location [list 0 50] -force_to_die_boundary
place_pin -pin_name remote3_valid -layer $io(horizontal_layer) -location [list 0 [expr {$die_y1 - 50}]] -force_to_die_boundary
save pin_order
place_pin -pin_name remote0_valid -layer $io(horizontal_layer) -location [list 0 [expr {$die_y1 - 50}]] -force_to_die_boundary
place_pin -pin_name remote3_valid -layer $io(horizontal_layer) -location [list 0 [expr {$die_y1 - 50 - 3 * $step}]] -force_to_die_boundary

place_pin -pin_name apb_pready -layer $io(vertical_layer) -location [list [expr {$die_x1 - 20}] 0] -force_to_die_boundary
save apb_pins
place_pin -pin_name apb_pready -layer $io(vertical_layer) -location [list [expr {$apb_x + 30}] 0] -force_to_die_boundary

place_pin -pin_name sector1_valid -layer met5 -location [list $die_x1 50] -force_to_die_boundary
save met5_pin
place_pin -pin_name sector1_valid -layer $io(horizontal_layer) -location [list $die_x1 50] -force_to_die_boundary

set open_pin [[$block findInst flop_5_1] findITerm Q]
set open_net [$open_pin getNet]
$open_pin disconnect
save chain_open
$open_pin connect $open_net

# chain 1 gives its second flop to chain 0, which then holds three
set moved [$block findInst flop_1_1]
set chain0_end [[$block findInst flop_0_1] findITerm Q]
set out0 [$chain0_end getNet]
set link [odb::dbNet_create $block chain_0_extra]
$chain0_end disconnect
$chain0_end connect $link
set out1 [[$moved findITerm Q] getNet]
set in1 [[$moved findITerm SCD] getNet]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $link
[$moved findITerm Q] disconnect
[$moved findITerm Q] connect $out0
[[$block findInst flop_1_0] findITerm Q] disconnect
[[$block findInst flop_1_0] findITerm Q] connect $out1
save chain_balance

