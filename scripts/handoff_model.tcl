foreach name {KIT_DIR HANDOFF_DIR TOP HANDOFF_CORNER HANDOFF_VIEW} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set kit_dir $::env(KIT_DIR)
set out $::env(HANDOFF_DIR)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$out/readback"}]
file mkdir $work

# ports compared, each with the clock that times it
set inputs {remote0_i[0] clk remote3_valid clk remote_sync clk rst_n clk presetn pclk apb_pwdata[0] pclk apb_psel pclk}
set outputs {sector0_i[0] clk sector1_valid clk sector0_exponent[0] clk apb_prdata[0] pclk apb_pready pclk}
set tolerance 0.02

# Both resets are released through a two-stage synchronizer, so their removal at the first stage
# asks nothing of the chip and the models carry no hold arc for them.
set released {rst_n presetn}

# The block's flat timing on its hand-off netlist and parasitics, or the timing model in a wrapper
# with the same ports, under the same plain constraints.
if {$view eq "flat"} {
    read_liberty $kit_dir/lib/$corner.lib
    read_liberty $kit_dir/lib/macro.lib
    read_verilog $out/$top.v
    link_design $top
    read_spef $out/${top}_$corner.spef
} elseif {$view eq "model"} {
    read_liberty $out/${top}_$corner.lib
    set source [open $out/$top.v]
    set text [read $source]
    close $source
    set header [string range $text 0 [string first ");" [string range $text [string first "module " $text] end]]]
    set wrapper [open $work/model_top.v w]
    puts $wrapper "module model_top ("
    set names {}
    set declarations {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
        lappend names $name
        lappend declarations "    $direction $range$name;"
    }
    puts $wrapper "    [join $names ",\n    "]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "    $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] ", "]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/model_top.v
    link_design model_top
} else {
    puts "FAIL setup: HANDOFF_VIEW is $view, not flat or model"
    exit 1
}

create_clock -name clk -period 13.02 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 0.010 [all_outputs]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}
if {$view eq "flat"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
}

# The model's setup and hold arcs already hold the block's derates, but its clock-to-output arcs
# do not, so the model's instance gets the block's cell derates, as the chip must give it.
if {$view eq "model"} {
    set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
    set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
}

proc slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc figure {value} {
    return [expr {$value eq "none" ? $value : [format %.3f $value]}]
}

# setup and hold at an input as the clock edge at the pin sees them, clock to output late and early
set figures {}
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    set late [slack max -from [get_ports $port]]
    set early [slack min -from [get_ports $port]]
    if {$late eq ""} {
        puts "FAIL model: no setup path from $port in the $view view"
        exit 1
    }
    set hold [expr {$early eq "" ? "none" : -$early}]
    if {$hold eq "none" && $port ni $released} {
        puts "FAIL model: no hold path from $port in the $view view"
        exit 1
    }
    lappend figures $port setup [expr {$period - $late}] hold $hold
}
foreach {port clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    set late [slack max -to [get_ports $port]]
    set early [slack min -to [get_ports $port]]
    lappend figures $port max_out [expr {$period - $late}] min_out $early
}
set file [open $work/model_${view}_$corner.txt w]
foreach {port kind_1 value_1 kind_2 value_2} $figures {
    puts $file [join [list $port $kind_1 [figure $value_1] $kind_2 [figure $value_2]]]
}
close $file

if {$view eq "flat"} {
    puts "model: flat figures of [expr {[llength $figures] / 5}] ports written"
    exit 0
}
set flat_file $work/model_flat_$corner.txt
if {![file exists $flat_file]} {
    puts "FAIL model: no flat figures in $flat_file"
    exit 1
}
set source [open $flat_file]
set flat [dict create]
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line port kind_1 value_1 kind_2 value_2
    dict set flat $port $kind_1 $value_1
    dict set flat $port $kind_2 $value_2
}
close $source
set failures 0
puts [format "%-20s %-8s %8s %8s %8s" port figure flat model diff]
foreach {port kind_1 value_1 kind_2 value_2} $figures {
    foreach kind [list $kind_1 $kind_2] value [list $value_1 $value_2] {
        set reference [dict get $flat $port $kind]
        if {$port in $released && $kind eq "hold"} {
            puts [format "%-20s %-8s %8s %8s %8s %s" $port $kind $reference $value - "released through a synchronizer, not compared"]
            continue
        }
        set difference [expr {$value - $reference}]
        set mark [expr {abs($difference) > $tolerance ? "over" : ""}]
        if {$mark ne ""} {
            incr failures
        }
        puts [format "%-20s %-8s %8.3f %8.3f %+8.3f %s" $port $kind $reference $value $difference $mark]
    }
}
puts "[expr {$failures ? "FAIL" : "PASS"}] model: $corner model against flat timing, [expr {$failures}] figures over $tolerance ns apart"
exit [expr {$failures > 0}]
