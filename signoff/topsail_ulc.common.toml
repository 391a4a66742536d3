# the layout is made with a copy of the LEF that gives the SRAM's inputs antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/macro.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM's Liberty limits slew on its address and mask pins to 0.04 ns, the end of its own tables, which no cell of the kit can drive; these pins are held to the design's set_max_transition of 0.5 ns, the macro's default for its other inputs."

# port budgets of the shift mode, the scan ports, and the drivers and loads of the ports that
# the specification leaves out; the tester keeps the functional budgets while it shifts
[[timing.port]]
name = "remote*"
modes = ["shift"]
input_ns = [0.0, 5.9]

[[timing.port]]
name = "sector*"
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The lockup latch ahead of the pclk flops at the tail of the last scan chain holds the last clk flop's bit for half a cycle in shift."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned, so the two low address bits of an APB byte address are ignored."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace every flip-flop after the floorplan and the chains are stitched after global placement, so the scan ports are wired only in the layout; functional mode holds scan_en and test_mode low."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain; test_mode bypasses it only in the test modes."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_pclk.request*", "u_apb.u_pclk.reset_request*", "u_apb.u_pclk.clk_reset_acknowledge*", "u_apb.u_clk.acknowledge*", "u_apb.u_clk.reset_acknowledge*", "u_apb.u_clk.clk_reset_request*", "u_pclk_reset.u_release.stage*"]
reason = "The APB handshake crosses by toggles and levels, each into a synchronizer in the other domain: request and acknowledge through three stages, the reset request, its acknowledge, the clk-in-reset status and the pclk domain's released reset through two."

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_pclk.held_*", "u_apb.u_clk.read_data_hold*", "u_apb.u_clk.error_hold*"]
reason = "Address, write data and direction are held in pclk from the request toggle until the acknowledge, and read data and error in clk until the acknowledge has crossed back; each is taken only when the synchronized toggle shows a new transfer."

# release 1.4: power recovered at the same function, clock and outline, and the setup margin kept
# (specification, Power)
[[goal]]
figure = "power_mw"
max = 116.0

[[goal]]
figure = "setup_slack_ns"
min = 0.35
