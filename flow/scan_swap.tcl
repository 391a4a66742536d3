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

# A clock gate whose test enable is not scan_en would leave its registers without a clock in
# shift, so its SCE is joined to scan_en here.
set joined 0
set ties {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend ties [$driver getInst]
            }
        }
        $enable disconnect
    }
    $enable connect $scan_enable
    incr joined
}
set removed 0
foreach tie [lsort -unique $ties] {
    set used 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        set outputs {}
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $tie
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
}
global_connect
puts "scan: $swapped flops swapped for their scan twins"
puts "scan: $joined clock gates joined to scan_en, $removed idle tie cells removed"

set report [open $reports_dir/scan_swap.rpt w]
puts $report "flops swapped $swapped"
puts $report "clock gates joined to scan_en $joined"
close $report

write_stage 3_scan_swap
