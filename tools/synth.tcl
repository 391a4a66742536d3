# gatesyn script; make synth passes the design through the environment:
# SYNTH_DIR, RTL_FILES, TOP, TAPS, SDC_FILE, SRAM_LIB, SRAM_LEF, THREADS

set out $::env(SYNTH_DIR)
set top $::env(TOP)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $::env(THREADS)

# libraries
# the slow corner sets the time unit; the SRAM's copy has no 0.04 ns pin slew limit
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $::env(SRAM_LEF)

# probe and low-power cells are not for this block; scan flops are swapped in after the floorplan
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# registers
# every register keeps its name and polarity, so that sign-off's rtl check and eqcheck can pair
# them with the RTL's
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units are kept as groups of cells for the per-unit count; logic is still optimised across them
set_keep_hierarchy -all -across

# design
set_reset_inputs {rst_n presetn}
read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/$top.hier.v
write_netlist -flat -paths $out/$top.v

# standard cells of each unit, macros excluded; the wrappers are counted together wherever they stand
set wrappers {ulc_sram_256x32 ulc_clock_gate ulc_sync ulc_reset_sync}
set cells [dict create]
set children [dict create]
set source [open $out/$top.hier.v]
while {[gets $source line] >= 0} {
    if {[regexp {^module (\S+?)\(} $line -> module]} {
        dict set cells $module 0
        dict set children $module {}
    } elseif {[regexp {^  (\S+) (\S+) +\($} $line -> master instance]} {
        if {[string match sky130_fd_sc_hd__* $master]} {
            dict incr cells $module
        } elseif {![string match sky130_sram_* $master]} {
            dict lappend children $module $master
        }
    }
}
close $source

proc plain_name {module} {
    regsub {(\$\d+|__[0-9a-f]+)$} $module {} module
    return $module
}

proc unit_total {module} {
    global cells children wrappers totals
    set sum [dict get $cells $module]
    foreach child [dict get $children $module] {
        if {[plain_name $child] in $wrappers} {
            dict incr totals wrappers [unit_total $child]
        } else {
            incr sum [unit_total $child]
        }
    }
    return $sum
}

set totals [dict create wrappers 0]
dict set totals $top [dict get $cells $top]
foreach child [dict get $children $top] {
    set unit [plain_name $child]
    if {$unit in $wrappers} {
        dict incr totals wrappers [unit_total $child]
    } else {
        dict incr totals $unit [unit_total $child]
    }
}
set report [open $out/unit_cells.tsv w]
puts $report "unit\tcells"
set all 0
dict for {unit count} $totals {
    puts $report "$unit\t$count"
    incr all $count
}
puts $report "total\t$all"
close $report
