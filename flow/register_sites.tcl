# Registers that the placer would gather in the wrong place are placed by hand before global
# placement, like the SRAM interface, and may move again in legalisation. Sourced by the global
# placement stage after flow/sram_interface.tcl, whose rows and free-site search it uses.

foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        set named_macro([string map {\\ {}} [$inst getName]]) $inst
    }
}

proc band_span {unit} {
    global floorplan block
    foreach {band units} $floorplan(bands) {
        if {$unit in $units} {
            set box [lindex [[$block findRegion $band] getBoundaries] 0]
            return [list [$box xMin] [$box xMax]]
        }
    }
    fail "unit $unit is in no band"
}

foreach item $wanted {
    set interface_cell([lindex $item 5]) 1
}

# a register in the free site nearest to x, in the band's row nearest to y
proc place_register {inst x y low high} {
    global rows interface_cell
    if {[info exists interface_cell($inst)]} {
        fail "[$inst getName] belongs to the SRAM interface"
    }
    set candidates {}
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        if {$x1 > $low && $x0 < $high} {
            lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $y)}] $entry]
        }
    }
    set candidates [lmap item [lsort -integer -index 0 $candidates] {lindex $item 1}]
    set spot [find_spot [$inst getMaster] $x $candidates $low $high]
    if {$spot eq ""} {
        fail "no room for [$inst getName] in its band"
    }
    put $inst $spot
}

# Each tap's coefficient registers stand beside its bank's read port, in the band's half next to
# the bank. Left to the placer, the six coefficient ROMs gathered around their shared branch
# input in the middle of the band, and the coefficient nets into the partial products of every
# tap crossed it from there.
lassign $place(tap_registers) prefix width unit
lassign [band_span $unit] low high
set count 0
set per_tap [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^$prefix\\\\?\\\[(\\d+)" [$inst getName] -> index]} {
        continue
    }
    set tap [expr {$index / $width}]
    dict incr per_tap $tap
    set bank_name [format $place(tap_bank) $tap]
    if {![info exists named_macro($bank_name)]} {
        fail "no bank $bank_name for [$inst getName]"
    }
    set macro $named_macro($bank_name)
    lassign [[$macro findITerm $interface(read_pin)] getAvgXY] - - pin_y
    set share [expr {[[$macro getBBox] xMax] <= $low ? 0.25 : 0.75}]
    place_register $inst [expr {round($low + $share * ($high - $low))}] $pin_y $low $high
    incr count
}
set taps 0
while {[info exists named_macro([format $place(tap_bank) $taps])]} {
    incr taps
}
if {[dict size $per_tap] != $taps} {
    fail "coefficient registers of [dict size $per_tap] taps found for $taps banks"
}
dict for {tap found} $per_tap {
    if {$found != $width} {
        fail "tap $tap has $found coefficient registers, not $width"
    }
}
puts "coefficient registers placed beside their banks: $count"

# The crossbar's input registers stand in its band beside the two inner channels of the column
# before it, one group by each, so the data from the FFT band cross that column in those 23.4 um
# channels and share them. Left to the placer, they stood at the south end of the band and took
# the narrow south channel beside the south sector's write port; gathered at the height of the
# middle macro, most took one inner channel.
lassign $place(crossbar_inputs) groups unit macro_name
lassign [band_span $unit] low high
if {![info exists named_macro($macro_name)]} {
    fail "no macro $macro_name"
}
set macro_box [$named_macro($macro_name) getBBox]
set count 0
foreach {prefix edge} $groups {
    set y [expr {$edge eq "north" ? [$macro_box yMax] : [$macro_box yMin]}]
    set matched 0
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}(\\\\?\\\[|\\\$)" [$inst getName]]} {
            place_register $inst [expr {($low + $high) / 2}] $y $low $high
            incr matched
        }
    }
    if {$matched == 0} {
        fail "no registers match $prefix"
    }
    incr count $matched
}
puts "crossbar input registers placed beside the inner channels of the east column: $count"
