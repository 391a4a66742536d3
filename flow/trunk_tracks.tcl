source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] access_shapes.tcl]

foreach name {PLATFORM_DIR KIT_DIR} {
    if {![info exists ::env($name)]} {
        puts stderr "tracks: environment variable $name is not set"
        exit 1
    }
}
set kit_dir $::env(KIT_DIR)
set track_file $kit_dir/make_tracks.tcl
file delete $track_file

proc give_up {message} {
    puts "FAIL setup: $message"
    puts "trunk tracks: FAIL"
    exit 1
}

read_lef $kit_dir/tech.lef
read_lef $kit_dir/cells.lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# track layer and the platform's tracks
set layer_name [lindex $rules(clock_trunk_layers) 0]
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    give_up "$layer_name is not a horizontal layer of the technology"
}
set source [open $::env(PLATFORM_DIR)/make_tracks.tcl]
set platform_lines [split [string trimright [read $source]] "\n"]
close $source
set track_line [lsearch -regexp $platform_lines "^\\s*make_tracks\\s+$layer_name\\s"]
if {$track_line < 0} {
    give_up "the platform's track file has no $layer_name line"
}
set options [lrange [lindex $platform_lines $track_line] 2 end]
if {[llength $options] % 2 || ![dict exists $options -y_pitch] || ![dict exists $options -y_offset]} {
    give_up "the platform's $layer_name tracks have no y pitch and offset"
}
set pitch [dbu [dict get $options -y_pitch]]
set platform_offset [dbu [dict get $options -y_offset]]

# rows
set site ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $kit(site)]] ne "NULL"} {
        set site $found
    }
}
if {$site eq ""} {
    give_up "no site $kit(site) in the kit"
}
set height [$site getHeight]
if {$height % $pitch} {
    give_up "rows of [microns $height] um are not a whole number of [microns $pitch] um tracks, so no one offset suits every row"
}
set core_y [expr {$height * round([dbu $floorplan(core_margin_y)] / double($height))}]
puts "trunk tracks: rows from y = [microns $core_y] um, [microns $height] um high, $layer_name pitch [microns $pitch] um"

# pads below the track layer of each default via, by the level of its bottom layer
# The router lays the rotated vias as well as the plain ones, so each is taken.
set level [$layer getRoutingLevel]
set cuts [dict create]
dict for {bottom vias} [default_vias $tech $level] {
    foreach via $vias {
        set pads {}
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {[$box_layer getType] eq "ROUTING" && [$box_layer getRoutingLevel] < $level} {
                lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set pads [lsort $pads]
        if {![dict exists $cuts $bottom] || $pads ni [dict get $cuts $bottom]} {
            dict lappend cuts $bottom $pads
        }
    }
}

# pins widened as the trunk-layer check widens them
set tolerance [pin_widening $tech]
if {$tolerance eq ""} {
    give_up "the technology has no met1 or met2 via pads over an mcon contact"
}

# trunk masters and their pins on the clock path
# The clock gates are the RTL's and the drive that synthesis may give them. The trunk rule covers the clk and pclk trees
# alike, the pclk delay cells included.
set clock_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}
set names [lsort -unique [concat $cts(buffers) $cts(trunk_buffer) $cts(balance_buffer) $cts(macro_leaf_buffer) $cts(delay_buffer) $clock_gates]]
set pins {}
foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        give_up "no master $name in the kit"
    }
    set inputs {}
    set clock_inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $mterm
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_inputs $mterm
        } else {
            lappend inputs $mterm
        }
    }
    if {[llength $clock_inputs] == 0 && [llength $inputs] == 1} {
        set clock_inputs $inputs
    }
    if {[llength $clock_inputs] != 1 || [llength $outputs] != 1} {
        give_up "$name has no single clock input and output"
    }
    foreach mterm [concat $clock_inputs $outputs] {
        lappend pins [list $name $mterm]
    }
}

# whether a stack of cuts, each one of its pad sets, fits inside the rectangles with its centre
# at height y
proc stack_fits {stack rectangles y} {
    set region {{-1000000000 1000000000}}
    foreach cut $stack {
        set cut_spans {}
        foreach pads $cut {
            set spans {{-1000000000 1000000000}}
            foreach pad $pads {
                lassign $pad px0 py0 px1 py1
                set places {}
                foreach rect $rectangles {
                    lassign $rect x0 y0 x1 y1
                    if {$y + $py0 >= $y0 && $y + $py1 <= $y1 && $x0 - $px0 <= $x1 - $px1} {
                        lappend places [list [expr {$x0 - $px0}] [expr {$x1 - $px1}]]
                    }
                }
                set spans [intersect_spans $spans [merge_spans $places]]
            }
            lappend cut_spans {*}$spans
        }
        set region [intersect_spans $region [merge_spans $cut_spans]]
        if {[llength $region] == 0} {
            return 0
        }
    }
    return 1
}

# A track takes a pin at a height where a stack of default vias, one for each cut from the pin's
# top layer to the track layer, can stand on one point of the track with every pad inside the
# pin's rectangles widened by the tolerance. These heights form the pin's window.
set windows {}
foreach pin $pins {
    lassign $pin name mterm
    set rects {}
    set top 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set box_layer [$box getTechLayer]
            if {[$box_layer getType] ne "ROUTING"} {
                continue
            }
            set top [expr {max($top, [$box_layer getRoutingLevel])}]
            lappend rects [list [expr {[$box xMin] - $tolerance}] [expr {[$box yMin] - $tolerance}] \
                [expr {[$box xMax] + $tolerance}] [expr {[$box yMax] + $tolerance}]]
        }
    }
    set stack {}
    for {set cut $top} {$cut < $level} {incr cut} {
        if {![dict exists $cuts $cut]} {
            give_up "the technology has no default via up from routing level $cut"
        }
        lappend stack [dict get $cuts $cut]
    }
    set rectangles [largest_rectangles $rects]
    set spans {}
    for {set y 0} {$y <= $height} {incr y $grid} {
        if {[stack_fits $stack $rectangles $y]} {
            lappend spans [list $y $y]
        }
    }
    set window {}
    foreach span $spans {
        if {[llength $window] && [lindex $span 0] - [lindex $window end 1] <= $grid} {
            lset window end 1 [lindex $span 1]
        } else {
            lappend window $span
        }
    }
    lappend windows $window
}

# Tracks in a master's own heights, in N rows and in FS rows, which mirror the master about its
# middle. Rows are a whole number of tracks high, so every row sees the same heights.
proc master_tracks {offset} {
    global core_y pitch height
    set first [expr {($offset - $core_y) % $pitch}]
    set north {}
    for {set y $first} {$y <= $height} {incr y $pitch} {
        lappend north $y
    }
    set south [lsort -integer [lmap y $north {expr {$height - $y}}]]
    return [list N $north FS $south]
}

# distance from the best track to the edge of its window, or -1 with no track in the window
proc margin {tracks window} {
    set best -1
    foreach y $tracks {
        foreach span $window {
            lassign $span low high
            if {$low <= $y && $y <= $high} {
                set best [expr {max($best, min($y - $low, $high - $y))}]
            }
        }
    }
    return $best
}

# the least margin over every pin and row, or less the count of pins and rows without a track
proc score {offset} {
    global windows
    set least Inf
    set missed 0
    foreach window $windows {
        foreach {row tracks} [master_tracks $offset] {
            set row_margin [margin $tracks $window]
            set least [expr {min($least, $row_margin)}]
            incr missed [expr {$row_margin < 0}]
        }
    }
    return [expr {$missed ? -$missed : $least}]
}

# The offset with the best score, the platform's own among equals. An offset pinned by
# TRUNK_TRACK_OFFSET is only checked.
set pinned [expr {[info exists ::env(TRUNK_TRACK_OFFSET)] && $::env(TRUNK_TRACK_OFFSET) ne ""}]
if {$pinned} {
    set offset [dbu $::env(TRUNK_TRACK_OFFSET)]
    set best [score $offset]
} else {
    set best -Inf
    set offset $platform_offset
    for {set candidate $grid} {$candidate <= $pitch} {incr candidate $grid} {
        set candidate_score [score $candidate]
        set distance [expr {min(abs($candidate - $platform_offset), $pitch - abs($candidate - $platform_offset))}]
        set best_distance [expr {min(abs($offset - $platform_offset), $pitch - abs($offset - $platform_offset))}]
        if {$candidate_score > $best || ($candidate_score == $best && $distance < $best_distance)} {
            set best $candidate_score
            set offset $candidate
        }
    }
}

# pins, their windows and tracks
set missed {}
set tracks [master_tracks $offset]
foreach pin $pins window $windows {
    lassign $pin name mterm
    set shown [join [lmap span $window {format %s-%s [microns [lindex $span 0]] [microns [lindex $span 1]]}] ", "]
    if {$shown eq ""} {
        set shown none
    }
    set line "[string map {sky130_fd_sc_hd__ ""} $name] [$mterm getName]: window $shown um"
    foreach {row row_tracks} $tracks {
        set inside {}
        foreach y $row_tracks {
            foreach span $window {
                if {[lindex $span 0] <= $y && $y <= [lindex $span 1]} {
                    lappend inside [microns $y]
                }
            }
        }
        set row_margin [margin $row_tracks $window]
        if {$row_margin < 0} {
            lappend missed "$name [$mterm getName] in $row rows"
            append line ", $row no track"
        } else {
            append line ", $row track [join $inside /] (margin [microns $row_margin])"
        }
    }
    puts "INFO $line"
}

if {[llength $missed]} {
    if {$pinned} {
        puts "FAIL served: $layer_name y offset [microns $offset] um leaves [llength $missed] trunk pins without a track in N or FS rows"
    } else {
        puts "FAIL served: no $layer_name y offset serves every trunk pin in N and FS rows, and the best, [microns $offset] um, misses [llength $missed]"
    }
    foreach pin $missed {
        puts "  $pin"
    }
    puts "trunk tracks: FAIL"
    exit 1
}
puts "PASS served: $layer_name y offset [microns $offset] um puts a track over every trunk pin in N and FS rows, least margin [microns $best] um"

set options [dict replace $options -y_offset [expr {$offset / double($dbu)}]]
lset platform_lines $track_line "make_tracks $layer_name $options"
set out [open $track_file w]
puts $out [join $platform_lines "\n"]
close $out
puts "trunk tracks: PASS"
