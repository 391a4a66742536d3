source [file join [file dirname [info script]] common.tcl]

read_stage 2_pdn
set block [ord::get_db_block]

# scan enable net
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    fail "the netlist has no scan_en port"
}
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $port connect $scan_enable
}

# Each flop is rebuilt as its scan twin under the same name, since a master with more pins
# cannot be swapped in place. SCE joins scan_en now and SCD waits for the stitching.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        lappend missing [$master getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$dont_touch} {
        $inst setDoNotTouch 1
    }
    incr swapped
}
if {[llength $missing] > 0} {
    fail "flops without a scan twin: [lsort -unique $missing]"
}
global_connect
puts "scan: $swapped flops swapped for their scan twins"

set report [open $reports_dir/scan_swap.rpt w]
puts $report "flops swapped $swapped"
close $report

write_stage 3_scan_swap
