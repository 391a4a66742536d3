source /opt/signoff/sdc.tcl

# scan_en and test_mode are held by case analysis unless the flow asks for them free, so that
# placement and repair also see the shift paths and repair their hold
if {![info exists ::scan_free]} {
    set ::scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]
}

# clocks
create_clock -name clk -period 13.02 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode is low in functional mode, so the reset synchronizers are not bypassed; it is high
# and static in every test mode, which the shift mode times
set_case_analysis 0 [get_ports test_mode]
if {!$::scan_free} {
    # scan_en is low in functional mode, so shift paths and the clock gates' test enable are idle
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in both modes, and is free here only so that repair sees the shift
    # paths; a clock gate's test enable is checked against the gate's own clock, which comes a
    # gate and a leaf ahead of its registers', so it is not timed while scan_en is free
    set_false_path -setup -from [get_ports scan_en] -to [get_pins -hierarchical */u_gate/SCE]
}

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
# the SRAM's pin limit of 0.04 ns is replaced by this one, the macro's own default for its other inputs
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# remote links, west
set clk_outside [at_mean_arrival clk]
set remote_inputs [get_ports {remote*}]
set_input_delay {*}$clk_outside -max 5.9 $remote_inputs
set_input_delay {*}$clk_outside -min 0.0 $remote_inputs

# sector outputs, east
set sector_outputs [get_ports {sector*}]
set_output_delay {*}$clk_outside -max 6.5 $sector_outputs
set_output_delay {*}$clk_outside -min 0.0 $sector_outputs

# scan and test pins, south
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_outside -max 6.0 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 6.0 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# apb, south
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# the pclk flops form the tail of the last scan chain, so its output is timed against pclk
set_output_delay {*}$pclk_outside -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# clk and pclk crossings
# the two clocks are asynchronous and every crossing goes through a synchronizer or is held
# stable by the handshake, so setup is bounded to one clk period instead of a clock relation
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 13.02 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no fixed edge to be checked against
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted asynchronously and released through synchronizers, so their
# paths have no clock and are bounded to one period of their own domain
set_max_delay 13.02 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# an asynchronous assertion has no edge to hold against
set_false_path -hold -from [get_ports {rst_n presetn}]
