create_clock -name clk -period 13.02 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
