set check_name "clock trunk layers"
source [file join [file dirname [file normalize [info script]]] check_common.tcl]
open_design

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# the tree of each clock port, net by net, through buffers, inverters and clock gates
proc trace_tree {port_name} {
    global block trunk_cells
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict tree 0 "$port_name: the design has no $port_name port with a net"
        return {}
    }
    set pending [list [$port getNet] 0]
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
                dict set trunk_cells $inst 1
                set output [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
            } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set trunk_cells $inst 1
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
        "$port_name: [dict size $level] nets from $port_name to [llength $trunk] trunk nets and $sinks sink pins, through $buffers buffers, [expr {$depth_max + 1}] levels"
    return $trunk
}

set trunk_cells [dict create]
set trunks [dict create]
foreach port_name $io(clock_ports) {
    dict set trunks $port_name [trace_tree $port_name]
}

# Pin access may overhang the pin by the widest met1 or met2 via pad less the contact below it,
# since the router centres a stack on a contact that sits on the pin.
set allowed $rules(clock_trunk_layers)
set pad 0
set contact Inf
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL"} {
            continue
        }
        set half [expr {max(-[$box xMin], [$box xMax], -[$box yMin], [$box yMax])}]
        switch [$box_layer getName] {
            met1 - met2 {
                set pad [expr {max($pad, $half)}]
            }
            mcon {
                set contact [expr {min($contact, $half)}]
            }
        }
    }
}
if {$pad == 0 || $contact == Inf} {
    give_up "the technology has no met1 or met2 via pads over an mcon contact"
}
set tolerance [expr {$pad - $contact}]
foreach name $allowed {
    if {[$tech findLayer $name] eq "NULL"} {
        give_up "the technology has no layer $name"
    }
}
set lowest [tcl::mathfunc::min {*}[lmap name $allowed {[$tech findLayer $name] getRoutingLevel}]]

# pin shapes of the trunk buffers and clock gates on a net, widened by the tolerance
proc trunk_pins {net} {
    global trunk_cells tolerance
    set boxes {}
    foreach iterm [$net getITerms] {
        if {![dict exists $trunk_cells [$iterm getInst]]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend boxes [list [expr {[$rect xMin] - $tolerance}] [expr {[$rect yMin] - $tolerance}] \
                [expr {[$rect xMax] + $tolerance}] [expr {[$rect yMax] + $tolerance}]]
        }
    }
    return $boxes
}

# A box lies within a pin when the pin's rectangles cover it together, as a pad may span
# two rectangles of a comb-shaped output pin.
proc within_pins {box pins} {
    lassign $box x0 y0 x1 y1
    set near {}
    foreach pin $pins {
        lassign $pin a b c d
        if {$a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} {
            return 1
        }
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            lappend near $pin
        }
    }
    if {[llength $near] < 2} {
        return 0
    }
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach pin $near {
        lassign $pin a b c d
        foreach x [list $a $c] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $b $d] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set covered 0
            foreach pin $near {
                lassign $pin a b c d
                if {$a <= $x && $x <= $c && $b <= $y && $y <= $d} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return 0
            }
        }
    }
    return 1
}

# every wire and via of each tree's trunk nets off the allowed layers, as pin access or a run
proc measure_trunk {port_name trunk} {
    global allowed lowest tolerance trunk_cells
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set unrouted {}
    set wires 0
    set vias 0
    set access [dict create wires 0 vias 0]
    set runs [dict create]
    set run_count 0
    set examples {}
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set pins [trunk_pins $net]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                set low {}
                set off 0
                foreach via_box [$via getBoxes] {
                    set via_layer [$via_box getTechLayer]
                    if {[$via_layer getType] ne "ROUTING" || [$via_layer getName] in $allowed} {
                        continue
                    }
                    set off 1
                    if {[$via_layer getRoutingLevel] < $lowest} {
                        lappend low [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    } else {
                        set low {}
                        break
                    }
                }
                if {!$off} {
                    continue
                }
                set kind "[$via getName] vias"
                set boxes $low
            } else {
                incr wires
                set name [[$shape getTechLayer] getName]
                if {$name in $allowed} {
                    continue
                }
                set kind "$name wires"
                set boxes {}
                if {[[$shape getTechLayer] getRoutingLevel] < $lowest} {
                    set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
            set inside [expr {[llength $boxes] > 0}]
            foreach box $boxes {
                if {![within_pins $box $pins]} {
                    set inside 0
                    break
                }
            }
            if {$inside} {
                dict incr access [expr {[$shape isVia] ? "vias" : "wires"}]
                continue
            }
            dict incr runs $kind
            incr run_count
            if {[llength $examples] < 12} {
                lappend examples "[$net getName]: [string range $kind 0 end-1] at ([microns [$shape xMin]] [microns [$shape yMin]]) to ([microns [$shape xMax]] [microns [$shape yMax]])"
            }
        }
    }
    verdict routed [expr {[llength $trunk] > 0 && [llength $unrouted] == 0}] \
        "$port_name: [expr {[llength $trunk] - [llength $unrouted]}] of [llength $trunk] trunk nets routed[expr {[llength $unrouted] ? ", unrouted: [join [lrange $unrouted 0 7] { }]" : ""}]"

    puts "INFO pin_access: $port_name: [expr {[dict get $access wires] + [dict get $access vias]}] segments within the pins of the trunk buffers and clock gates, widened by [microns $tolerance] um: [dict get $access wires] met1 and met2 pads, [dict get $access vias] vias"

    set parts {}
    foreach kind [lsort [dict keys $runs]] {
        lappend parts "$kind [dict get $runs $kind]"
    }
    verdict trunk_runs [expr {[llength $trunk] > 0 && [llength $unrouted] == 0 && $run_count == 0}] \
        "$port_name: $run_count segments off [join $allowed { and }] beyond pin access[expr {$run_count ? ": [join $parts {, }]" : ""}] (among $wires wires and $vias vias)"
    foreach line $examples {
        puts "  $line"
    }
}

foreach port_name $io(clock_ports) {
    measure_trunk $port_name [dict get $trunks $port_name]
}

puts "clock trunk layers: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
