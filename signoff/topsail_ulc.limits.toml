kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.port]]
name = "remote*"
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "sector*"
modes = ["func"]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 420

# outline fixed at RTL freeze: 2,037.8 x 1,273.0 um from the scan netlist at 45% utilization
[[goal]]
figure = "die_area_um2"
min = 2593900
max = 2594200
