source /opt/signoff/sdc.tcl

# clocks
# the tester drives clk and pclk with one 25 MHz waveform, so the two are timed together and the
# lockup latch at the tail of the shared chain takes the skew between them
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# the tester holds test_mode high in every test mode, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released while it shifts, since test_mode passes them straight to the flops
set_case_analysis 1 [get_ports {rst_n presetn}]

# ports
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# scan chains, south
set clk_outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$clk_outside -max 6.0 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 6.0 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# functional ports, held by the tester while it shifts
set remote_inputs [get_ports {remote*}]
set_input_delay {*}$clk_outside -max 5.9 $remote_inputs
set_input_delay {*}$clk_outside -min 0.0 $remote_inputs
set sector_outputs [get_ports {sector*}]
set_output_delay {*}$clk_outside -max 6.5 $sector_outputs
set_output_delay {*}$clk_outside -min 0.0 $sector_outputs

set pclk_outside [at_mean_arrival pclk]
# the pclk flops form the tail of the last scan chain, so its output is timed against pclk
set_output_delay {*}$pclk_outside -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs
