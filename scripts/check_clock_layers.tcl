set check_name "clock trunk layers"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc signal_pins {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "OUTPUT") == ([$mterm getIoType] eq "OUTPUT")} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

# a buffer or inverter has one input and one output and holds no state
proc is_buffer {master} {
    return [expr {[string match CORE* [$master getType]] && [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# the tree of clk, net by net, through buffers, inverters and clock gates
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "the design has no clk port with a net"
}
set root [$port getNet]
set pending [list $root 0]
set level [dict create]
set trunk {}
set sinks 0
set buffers 0
while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    if {[dict exists $level $net]} {
        continue
    }
    dict set level $net $depth
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set drives_buffer 1
            incr buffers
            set output [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
        } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            incr sinks
            continue
        }
        if {$output ne "NULL"} {
            lappend pending $output [expr {$depth + 1}]
        }
    }
    if {$drives_buffer} {
        lappend trunk $net
    }
}
set depth_max [tcl::mathfunc::max {*}[dict values $level]]
verdict tree [expr {[llength $trunk] > 0}] \
    "[dict size $level] nets from clk to [llength $trunk] trunk nets and $sinks sink pins, through $buffers buffers, [expr {$depth_max + 1}] levels"

# pins each trunk net connects, where its vias may come down
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc over_pin {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach pin $boxes {
        lassign $pin a b c d
        if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
            return 1
        }
    }
    return 0
}

set allowed $rules(clock_trunk_layers)
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted {}
set wires 0
set vias 0
set bad_wires 0
set bad_vias 0
set examples {}
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set pins [pin_boxes $net]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            incr vias
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers {}
            foreach via_box [$via getBoxes] {
                set via_layer [$via_box getTechLayer]
                if {[$via_layer getType] eq "ROUTING"} {
                    lappend layers [$via_layer getName]
                }
            }
            set inside [expr {[llength [lmap name $layers {expr {$name in $allowed ? $name : [continue]}}]] == [llength $layers]}]
            if {$inside || [over_pin $box $pins]} {
                continue
            }
            incr bad_vias
            set what "via [$via getName]"
        } else {
            incr wires
            set name [[$shape getTechLayer] getName]
            if {$name in $allowed} {
                continue
            }
            incr bad_wires
            set what "$name wire"
        }
        if {[llength $examples] < 12} {
            lassign $box x0 y0 x1 y1
            lappend examples "[$net getName]: $what at ([microns $x0] [microns $y0]) to ([microns $x1] [microns $y1])"
        }
    }
}
verdict routed [expr {[llength $trunk] > 0 && [llength $unrouted] == 0}] \
    "[expr {[llength $trunk] - [llength $unrouted]}] of [llength $trunk] trunk nets routed[expr {[llength $unrouted] ? ", unrouted: [join [lrange $unrouted 0 7] { }]" : ""}]"
verdict trunk_layers [expr {[llength $trunk] > 0 && [llength $unrouted] == 0 && $bad_wires + $bad_vias == 0}] \
    "[expr {$bad_wires + $bad_vias}] offending segments ($bad_wires wires off [join $allowed { and }], $bad_vias vias off them away from the net's own pins) among $wires wires and $vias vias"
foreach line $examples {
    puts "  $line"
}

puts "clock trunk layers: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
