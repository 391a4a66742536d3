# kit
set kit(top) topsail_ulc
set kit(site) unithd
set kit(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(tie_master) sky130_fd_sc_hd__conb_1
set kit(macro) sky130_sram_1kbyte_1rw1r_32x256_8
set kit(corner) ss_100C_1v60
set kit(corners) {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set kit(macro_lib) sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
set kit(power_net) VDD
set kit(ground_net) VSS

# parasitics
# Sign-off extracts the slow corner with sky130A's max-RC calibre rules, so the flow extracts
# with them too, and its estimates are derived from the same tables (flow/rules.tcl).
set kit(extraction_rules) sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# cut resistance in ohms, from the kit's metal stack; the tech LEF gives none
set kit(cut_resistance) {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# Estimates price a wire between the layers below and above it, with a neighbour at the least
# spacing on one side and none on the other.
set kit(estimate_neighbours) 1
set kit(signal_layers) {met1 met2}
set kit(clock_leaf_layers) {met1 met2}

# rules
set rules(padded_min_signal_pins) 5
set rules(padding_sites) 1
set rules(clock_trunk_layers) {met3 met4}
set rules(reserved_layer) met4
set rules(reserved_every) 5
set rules(reserved_first) 0

# Keep-out around a reserved track centre line: "width" widens it by half the minimum met4 width
# each side, "spacing" also by the minimum met4 spacing, so the chip's own wire keeps its spacing.
set rules(reserved_keepout) spacing

# floorplan
set floorplan(utilization) 0.45
set floorplan(aspect) 1.6
# The outline is fixed at the RTL freeze, from the scan netlist of that commit at 45%, with a
# 12 um margin and 4 um halos all round. Margins and halos are chosen again inside it.
set floorplan(die) {2037.80 1272.96}
set floorplan(core_margin) 12.0
set floorplan(core_margin_y) 5.44
set floorplan(halo) 4.0
# the north and south edges carry the met4 pins, and rows stand this close to them
set floorplan(pin_halo) 1.0
# between two macros of a column; with the tops on the 6.9 um grid, a channel is 2.7 um more
# than a multiple of 6.9 um
set floorplan(inner_channel) 23.4
set floorplan(channel_min) 40.0
set floorplan(band_min_width) 35.0
set floorplan(macro_x_step) 0.01
set floorplan(macro_top_grid) 6.9
set floorplan(macro_top_offset) 0.8
set floorplan(tap_distance) 14

# Bands west to east, each with its units, which global placement keeps inside their band. The
# register file sits beside ulc_energy, which takes 640 of its mask and threshold bits.
set floorplan(bands) {
    west {ulc_input}
    tap {ulc_polyphase}
    fft {ulc_fft64 ulc_energy ulc_apb}
    east {ulc_crossbar}
}

# Placed cell area of each band over its units' netlist area, measured on the fenced placement
# of TAPS = 6 after repair. Bands are sized by the area that they hold once repaired, because
# repair grows the east band's readout most.
set floorplan(band_growth) {west 1.16 tap 1.07 fft 1.05 east 1.22}

# Columns west to east, macros south to north as {unit index}. The energy SRAM stands between
# the two sector SRAMs, because every channel of the east column then carries one sector port to
# the east band and at most one energy port to the west, not both sector ports together.
set floorplan(columns) {
    west {R0 {{ulc_polyphase 0} {ulc_polyphase 1} {ulc_polyphase 2}}}
    middle {MX {{ulc_polyphase 5} {ulc_polyphase 4} {ulc_polyphase 3}}}
    east {R0 {{ulc_crossbar 1} {ulc_energy 0} {ulc_crossbar 0}}}
}

# a tap word uses 28 of the 32 bits, so 4 data bits per bank may be left free
set floorplan(spare_bits) {ulc_polyphase 4 ulc_energy 11}

# SRAM interface in the channel rows
set interface(driver) sky130_fd_sc_hd__buf_2
set interface(reach) 80.0
# Channel rows beside each pin edge; the rest of a channel is left to routing. The read port's
# edge takes two, since its 32 capture flops with their padding fill more than one row.
set interface(rows) 1
set interface(read_rows) 2
set interface(read_pin) {dout1[0]}

# macro sites, generated with the SRAM bit maps
source [file join [file dirname [info script]] macro_sites.tcl]

# pins
set io(horizontal_layer) met3
set io(vertical_layer) met2
set io(west) {remote}
set io(east) {sector}
# each sector's ports span its own SRAM of this unit
set io(east_unit) ulc_crossbar
set io(south_west) {rst_n test_mode scan_en scan_in scan_out}
set io(south_east) {pclk presetn apb_}
# the APB ports lie under the band that holds this unit
set io(south_east_unit) ulc_apb
set io(south_middle) clk
set io(clock_ports) {clk pclk}
set io(clock_layer) met4
set io(edge_margin) 20.0

# power grid
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_period_tracks) 10
set pdn(met5_width) 1.6
set pdn(met5_pitch) 27.2
set pdn(met5_offset) 13.6

# placement
set place(density) 0.58
# each tap's coefficient registers as {name prefix, bits a tap, unit}, and the tap's bank
set place(tap_registers) {u_polyphase/coefficient 12 ulc_polyphase}
set place(tap_bank) {u_polyphase/g_tap[%d].u_bank/u_macro}
# the crossbar's input data registers by the edge of the middle macro they stand beside, and the unit;
# the round registers, which take the APB's routing and exponent control at a round boundary, stand
# by the north inner channel, so that those data leave the south one, whose mouths the global
# route left up to 36 tracks over
set place(crossbar_inputs) {{u_crossbar/read_i north u_crossbar/read_q south u_crossbar/routing_round north
    u_crossbar/exponent_control_round north u_crossbar/half north u_crossbar/round_seen north
    u_crossbar/readout_live north} ulc_crossbar u_energy/u_energy_sram/u_macro}
set place(signal_layers) met1-met4
# gap in um between a load and the tie cell of its own that detailed placement gives it; above
# zero, design-rule repair leaves the tie cells apart
set place(tie_separation) 1
set place(seed) 1

# scan
set scan(chains) 8
set scan(lockup_master) sky130_fd_sc_hd__dlxtn_1
set scan(sync_modules) {ulc_sync ulc_reset_sync}
set scan(column_width) 60.0
set scan(enable_max_fanout) 16

# reset and scan-enable trees, built at detailed placement
set reset_trees(leaf_buffer) sky130_fd_sc_hd__buf_8
set reset_trees(buffer) sky130_fd_sc_hd__buf_16
set reset_trees(inverter) sky130_fd_sc_hd__inv_2
set reset_trees(mux) sky130_fd_sc_hd__mux2_8
# loads in pF at which these buffers reach 0.35 ns of transition at ss, and the estimated wire
# capacitance per micron, as on met1 and met2
set reset_trees(leaf_load) 0.14
set reset_trees(buffer_load) 0.22
set reset_trees(wire_cap) 0.00024
set reset_trees(reach) 500.0
# Tree cells keep out of the tap band's strip beside the middle column, which is there for the
# band's vertical routes, and the tap band's levels above the leaves stand at its west edge. The
# global route is tightest in the band's middle and east part beside the middle row's south edge,
# where a repeater and the nets between levels left one or two tracks of vertical overflow.
set reset_trees(band_clearance) {tap {0 23.0}}
set reset_trees(spine) {tap west}
# The east column's channel sinks hang from the FFT band, whose mouths have the more free tracks;
# the east mouths carry each sector's port to the east band, and a leaf from there left the first
# inner channel's east mouth one track over.
set reset_trees(channel_band) {east fft}
# levels of buffers from each source to its deepest sink, which the placed design is checked against;
# the east band's scan_en tree takes a fourth level in the band for the crossbar's clock gates
set reset_trees(levels) {rst_n 8 presetn 3 scan_en 12}

# repair
set repair(max_fanout) 16
set repair(setup_margin) 0.0
# from the tree on, for the time that routed wires take beyond their estimates
set repair(tree_setup_margin) 0.1
set repair(corners) {ss_100C_1v60 ff_n40C_1v95}
set repair(hold_margin) 0.05

# sizing for power after routing (specification, Power): the setup slack that it leaves in both
# modes on the route ECO's measure, which read 0.09 ns under sign-off's figure on the release 1.3
# layout; the further slack that a cell's outputs must keep before it is sized down one step; and
# the most rounds. On the release 1.3 layout, guards of 0.15 to 0.6 ns and margins of 0.30 to
# 0.36 ns sized the same 9,100 cells and saved the same 2.4 mW: the rest are at their smallest
# drive or on paths that a smaller drive would take under the margin. A second and third round
# gave back more drives than they took (5,143 sized, 5,312 given back in the second).
# The round is off from release 1.5: on the clock-gated block it saved 2.2 mW (110.6 to 108.4 mW
# at sign-off against the goal of 116), took setup from +0.512 to +0.428 ns on its own measure,
# left one pin at 0.503 ns against the 0.5 ns slew limit at sign-off, and put base paths under the
# margin of ECO 1's placement repair, which then stalled on them.
set power(recover) 0
set power(setup_margin) 0.36
set power(size_guard) 0.3
set power(size_rounds) 1
# A cell is sized down only while the edge on its net stays within this, in ns at ss on the routes
# as they stand: its nets are routed again once sized, and on the release 1.4 layout a round sized
# to the 0.5 ns limit itself left 324 pins between 0.50 and 0.79 ns after the new routes, and at
# 0.42 ns 8 pins. The nets that the new routes still take over a limit then get, within the power
# round, rounds of these kinds as in the route ECO: two sizing rounds left 3 pins, on nets that
# had gone round, up to 1.04 ns.
set power(slew_aim) 0.42
set power(fix_kinds) {sizing layers sizing layers}
set power(kept_ports) {rst_n presetn}

# clock tree
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(trunk_buffer) sky130_fd_sc_hd__clkbuf_16
# At ss, so that the clock pins keep under 0.15 ns at tt once routed. The insertion moves by up
# to 0.5 ns between aims of 0.15 and 0.18 ns, and between placements; 0.15 ns gave 3.26 ns on
# the fenced placement.
set cts(max_slew) 0.15
# Leaf drivers are then sized down in place to the smallest of these that keeps the edge at their
# flops within cts(leaf_slew) at ss on the placement's estimate (specification, Power). The builder
# gave 350 of the 465 leaves of the release 1.3 layout a clkbuf_16 for 13 flops on average, and
# their own power was 3.8 of the clock's 13.0 mW. A sized leaf keeps its place, so the placement
# does not move: letting the builder pick clkbuf_4 and clkbuf_8 leaves took their count to 599,
# and the extra cells left the energy SRAM's south channel one track over at its east mouth.
set cts(leaf_sizes) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(leaf_slew) 0.2
set cts(max_skew) 0.3
# Given a cluster size, the builder fills its leaf clusters up to the slew aim, which took
# 0.37 ns of insertion off the tree on one placement.
set cts(sink_cluster_size) 30
set cts(delay_buffer) sky130_fd_sc_hd__clkbuf_2
set cts(macro_leaf_buffer) sky130_fd_sc_hd__clkbuf_8
# an SRAM clock pin's leaf is the deepest among this many nearest ungated flops'
set cts(macro_leaf_candidates) 16
# pclk's mean arrival is kept at least this much before clk's. Release 1.5 kept 0.28 ns with
# hold met in both modes; with 0.25 ns and the delay cells spread after their count was set,
# pclk came 0.11 ns after clk's latest at sign-off, at 3.657 ns against the 3.5 ns limit.
set cts(pclk_lead) 0.5
# Spare clock leaves for ECOs: leaf buffers without loads, this many under each instance path,
# spread along the longer side of its flops' box, each on the parent net of the nearest ungated
# clk leaf, so that it stands at that leaf's depth. Release 1.5 gates most registers of the APB
# register file and the crossbar sectors; ECO 1's 101 new registers found no ungated leaf with
# room within reach there; 73 and 75 of them, in two trials, moved up to 620 um across the macros
# to other leaves, and the ECO's route ended with 1,787 markers. Each spare's branch loads a trunk
# net, and the balancing then brings the rest of the tree to it: with four spares in the register
# file and two in each sector, clk's insertion read 3.520 ns at ss against the clock tree check's
# 3.5 ns; with the counts below, 3.498 ns.
set cts(spare_leaves) {u_apb/u_registers 2 u_crossbar/u_sector0 1 u_crossbar/u_sector1 1}
set cts(spare_leaf_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(insertion_limit) 3.5
set cts(skew_limit) 0.6
set cts(trunk_band) fft
set cts(trunk_rule_width) 2
set cts(taps_per_row) 1
# upper levels built by flow/cts.tcl: hubs in these bands, a driver for about this many sinks
# of a band (a gate counts as one), and a tap for about this many registers of a driver, or
# gates of a hub, and for each stretch of this many microns along the band
set cts(hub_bands) {tap fft fft}
set cts(driver_sinks) 800
set cts(tap_sinks) 150
set cts(tap_span) 200.0
# the cell that delays an early tap or gate, and about its delay at ss; with a gate as its load it
# read 0.40 ns at sign-off, where a step of 0.3 ns had put the east band's shift gate 0.09 ns
# after the latest register
set cts(balance_buffer) sky130_fd_sc_hd__clkbuf_4
set cts(balance_step) 0.4
set cts(balance_rounds) 5
set cts(tap_gates) 16
set cts(driver_gate_bands) {fft}
set cts(gate_tap_offset) 5.0
# Leaves of 32 registers within 200 um read up to 165 ps at tt after routing.
set cts(gate_leaf_sinks) 24
set cts(gate_leaf_span) 200.0
set cts(gate_hub_leaves) 2
set cts(gate_hub_span) 150.0
set cts(gate_drive) sky130_fd_sc_hd__sdlclkp_2
# a leaf farther than cts(leaf_reach) from its registers after legalisation moves to the edge of
# their column, cts(channel_leaf_offset) into the band; a gate moved as far from its scan_en leaf
# joins a nearer one
set cts(leaf_reach) 150.0
set cts(channel_leaf_offset) 5.0
# Farthest x from a hub to a driver of another band without a repeater. After routing, the west
# band's driver 588 um from its hub met the slew limit and the east band's 662 um from its hub missed it.
set cts(trunk_reach) 600.0

# routing
set route(layer_adjustment) 0.0
# Detailed routing starts from a global route with at most this many tracks of overflow. With
# the datapath's clock gates, the east column's south inner channel ended 23 to 36 tracks over
# at its mouths, and the detailed router left no marker there (run clock-gating); a route
# farther over is taken as failed.
set route(overflow_limit) 50
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(detail_iterations) 30
# rounds of the route ECO beyond one try of each kind of round
set route(eco_rounds) 4
set route(fillers) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# trunk pin access
# The vias below via2 may stand this far off the met3 track where no stack fits on it, in steps
# of the second value. The clock gates' CLK pin needs 0.02 um.
set trunk_access(lift) 0.2
set trunk_access(lift_step) 0.01

# placed-design check
set check(utilization_tolerance) 0.01
set check(clk_offset) 20.0
set check(channel_cover) 0.9

# static drop estimate
set ir(activity) 0.2
set ir(macro_mw) 4.0
set ir(supply) 1.60
