Reset and scan-enable trees
===========================

On the layout of commit d938750 the clk reset, the pclk reset and scan_en were buffered by the
placement stage's generic repair. Global placement had put the clk synchronizer in the south corner
of the east band, since the band vote leaves out nets of more than 64 pins, and its multiplexer 716
um west in the FFT band, so the worst recovery path at ss ran from the last stage through 11
buffers to the multiplexer and 20 more behind it, mostly clkbuf_1:

::

   0.72    4.00 ^ u_clk_reset/u_release/stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.27    4.27 ^ load_slew682/X (sky130_fd_sc_hd__clkbuf_1)
   0.20    4.47 ^ load_slew14580/X (sky130_fd_sc_hd__clkbuf_1)
   ...
          13.53   data arrival time
           2.44   slack (MET)

scan_en reached its 6,317 SCE pins through up to 33 levels of 1,301 buffers and inverters, and the
placement stage named scan_en to an SRAM read flop's SCE as its worst path (-0.890 ns).

The trees are now built by flow/reset_trees.tcl in the placement stage, after its setup repair,
which takes out every buffer and inverter that repair put on the three nets. The synchronizers
stand with their multiplexers where most of their loads are, and each band's tree is built from its
sinks up, with fan buffers and repeaters from the root, as the specification's section Reset and
scan-enable distribution gives. The trees' cells and nets are dont_touch, as the SRAM interface's
are. scripts/check_reset_trees.tcl checks the levels on the placed design in CI
(scripts/ci_place_checks.sh) and among the project's checks (check-reset-trees). On the placement
of d938750 it fails:

::

   FAIL rst_n: 1319 sinks behind 299 buffers and inverters from _0890_, deepest 20 levels at u_polyphase/filter_q\[1\]$_DFFE_PP0P_/RESET_B, limit 8
   FAIL scan_en: 6317 sinks behind 1301 buffers and inverters from port scan_en, deepest 33 levels at u_crossbar/u_sector0/u_sram/read_data\[6\]$_DFF_P_/SCE, limit 11

and on the placement of this run it passes (deepest 8, 3 and 11 levels). Its bad cases
(tests/cases/reset_trees) are a 31-buffer chain, a 13-buffer scan_en chain, a lowered limit and a
reset without its multiplexer, and all five cases give their verdicts in check-cases.

Trials
------

Each trial ran the placement stage and the global route (make build/flow/8_global_route.odb) unless
it says otherwise.

* Trees built before the placement stage's repair. Repair then found 111 endpoints with setup
  misses instead of 547 and left its own chains of buffers in place, 158 cells in the east column's
  first inner channel against 73. The global route ended with 103 and then 135 tracks of overflow
  in that channel.
* Trees built after repair: 2 tracks of vertical overflow in the tap band beside the middle row's
  south edge, where the release's route was already tightest (142% of what detailed routing can
  fill), with a repeater at the band's east edge and the nets between levels through it. Keeping
  the tree cells out of the 23.0 um strip beside the middle column moved it by 30 um. With the
  band's upper levels at its west edge the overflow was 0.
* First route of that placement (commit fe91434, make final): scan_en to the pclk flops missed by
  1.043 ns in the flow's own timing, because the bound between the clocks ignores clock latency and
  leaves about 3 ns from the port, where the path through the FFT band's top node took 4.0 ns. The
  route ECO could not touch the miss and stopped after one round, with 51 slew pins left. Two
  repeaters had also jumped from the FFT band to the west band past the tap band's strip (1,146 um
  hops, 0.73 ns of slew at the far end).
* The pclk flops' own subtree and the repeater fix: 1 track of overflow at the east mouth of the
  east column's first inner channel, on a leaf from the east band into that channel. With the east
  column's channel sinks hung from the FFT band the overflow was 0.
* The east band's upper levels at its east edge, to clear the clock driver's trunk (commit ccd1bc1):
  1 track of overflow at the same mouth, so it was taken back (7d8bd53). The layout of 7d8bd53
  passed sign-off's slack check (42 of 42 items, setup +0.522 ns at ss), but its placement stage left
  the supply pins of the 580 new cells unconnected (2,316 pins, found by the CI placed-design
  check; the final stage had connected them). With them connected at placement (1318178) the later
  stages took slightly different decisions, and the results below are from that layout.
* Hop length, on the placement estimates at ss: a buf_16 at the end of 594 um of wire reached 0.47 ns
  of transition, and with the reach at 500 um the worst repeater input was 0.43 ns.

Results
-------

The layout of this run is from commit 1318178 (make final PNR_THREADS=4). Built again at 301a039,
which only moves a comment, its placed DEF, final DEF and netlist were byte for byte the same. Timing figures are
the router's own timer on its final database and the flow's extraction (build/flow/10_final.odb and
final.spef), with the constraints as sign-off reads them (scan_en and test_mode held), in three
corners of each mode. Recovery is report_checks -path_delay max -to the RESET_B and SET_B pins of
each tree's sinks, and removal the same with -path_delay min, one scene at a time (-scenes). Worst
setup and hold are report_checks -path_delay max and min in each scene. In the shift mode both
resets and test_mode are held by case analysis, so no recovery or removal path exists. Arrivals are
the latest rising arrival at each sink pin at ss in the functional mode; those of scan_en are taken
with scan_en free, as the flow times it. The levels are the check's, on each placed design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d938750, release layout)
     - After (1318178)
   * - Levels, clk reset (from the multiplexer)
     - 20, and 11 between the last stage and the multiplexer
     - 8, none before the multiplexer
   * - Levels, pclk reset
     - 2
     - 3
   * - Levels, scan_en
     - 33
     - 11
   * - Arrival spread, clk reset (func, ss)
     - 4.097 ns (9.437 to 13.534)
     - 1.456 ns (6.112 to 7.568)
   * - Arrival spread, pclk reset (func, ss)
     - 0.326 ns
     - 0.012 ns
   * - Arrival spread, scan_en (scan_en free, ss)
     - 3.563 ns (10.223 to 13.786)
     - 2.361 ns (11.280 to 13.641)
   * - Recovery, clk reset, func ss / ff
     - +2.44 / +8.90 ns (u_polyphase/filter_valid)
     - +8.31 / +10.91 ns (u_polyphase/filter_q[1], filter_valid)
   * - Removal, clk reset, func ss / ff
     - +4.77 / +1.72 ns (u_apb/u_registers/g_force[7].u_force_off/value[1])
     - +1.82 / +0.71 ns (u_apb/u_registers/g_threshold[1].u_threshold/value[27])
   * - Recovery, pclk reset, func ss / ff
     - +17.23 / +18.61 ns
     - +17.70 / +18.76 ns
   * - Removal, pclk reset, func ss / ff
     - +1.18 / +0.40 ns (u_apb/u_pclk/apb_prdata[29])
     - +0.99 / +0.36 ns (u_apb/u_pclk/apb_prdata[5], [3])
   * - Recovery and removal, shift
     - no path (held)
     - no path (held)
   * - Worst setup, func ss / ff
     - +0.72 ns (u_fft/u_first_twiddle/a_minus_b[14]) / +4.77 ns
     - +0.27 ns (u_fft/u_second_twiddle/real_high[24]) / +4.78 ns
   * - Worst hold, func ss / ff
     - +0.35 / +0.05 ns (u_input/port_sample[3][24], u_apb/u_pclk/held_data[30])
     - +0.36 / +0.05 ns (u_polyphase/g_tap[1].u_bank/u_macro/din0[19], u_apb/u_pclk/held_data[10])
   * - Worst setup, shift ss / ff
     - +16.64 / +18.26 ns (u_crossbar/u_sector0/u_sram/read_data[17])
     - +16.68 / +18.27 ns (u_crossbar/u_sector0/u_sram/read_data[15])
   * - Worst hold, shift ss / ff
     - +0.35 / +0.05 ns
     - +0.36 / +0.05 ns
   * - Worst setup and hold at tt, func / shift
     - +4.31 and +0.13 / +17.80 and +0.09 ns
     - +4.35 and +0.13 / +17.84 and +0.13 ns
   * - Flow's own worst setup and hold (final stage, scan_en free)
     - +0.720 / +0.050 ns
     - +0.268 / +0.050 ns
   * - scan_en to the pclk flops (final stage, scan_en free)
     - +0.92 ns
     - +1.08 ns
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
   * - Slew pins over 0.5 ns at ss (route ECO's count)
     - 0
     - 8, all on the clock driver net of the east band (0.51 ns)

The worst recovery path from the synchronizer now leaves its last stage at 3.83 ns, passes the
multiplexer at 4.51 ns and seven buf_16 and one buf_8, and reaches u_polyphase/filter_q[1] at
7.56 ns, against 13.53 ns.

Sign-off's slack check on this layout (signoff run signoff/topsail_ulc.toml --only slack --out
build/so-slack) passed all 42 items, against the whole sign-off of the release layout
(build/signoff/topsail_ulc), both on sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - Release layout
     - This run
   * - setup/func/ss, tt, ff
     - +0.834, +4.344, +4.850 ns
     - +0.493 (u_fft/u_first_twiddle/common_high[22]), +4.365, +4.827 ns
   * - hold/func/ss, ff
     - +0.246, +0.024 ns
     - +0.305, +0.043 ns
   * - setup/shift/ss, ff
     - +16.602, +18.340 ns
     - +16.650, +18.316 ns
   * - hold/shift/ss, ff
     - +0.246, +0.018 ns
     - +0.305, +0.033 ns
   * - recovery/func/ss, tt, ff
     - +2.514, +7.227, +9.141 ns (to u_polyphase/filter_valid)
     - +5.144, +8.770, +10.262 ns (rst_n to the synchronizer's last stage)
   * - removal/func/ss, tt, ff
     - +1.116, +0.572, +0.355 ns (pclk reset)
     - +0.882, +0.468, +0.302 ns (pclk reset, to u_apb/u_pclk/apb_prdata[14])

Sign-off's worst recovery path now starts at the rst_n port, whose net reaches the synchronizer in
the FFT band from the south-west corner. The recovery from the synchronizer's last stage is the
flow's +8.31 ns above.

What is open
------------

The clk tree's east band driver net (clock_east_0_clk, built by the clock tree stage) reaches its
seven taps at 0.51 ns at ss in the flow's extraction, against 0.50 ns on the release layout, and the
route ECO's rounds left them. On the layout of 7d8bd53 the same net was at 0.53 ns, with a
route of 1,243 um against 1,120 um, 185 um more of it on met3, where the trees' vertical nets share
the 45.6 um wide east band with it. Moving the trees' upper levels in the east band to its east
edge cost a track of overflow at the east column's mouth and was taken back. The sign-off
electrical check was not run on this layout.

The functional setup margin at ss fell from +0.72 to +0.27 ns in the flow's timing and from +0.834
to +0.493 ns in sign-off's, on FFT paths that the trees do not touch. The tree cells (about 580,
against the 1,600 buffers and inverters that they replace) are legalised among the FFT band's
logic, which moves its cells, and the later repair differs with them.

The router warns after the clock tree's and the route ECO's repair that switching neighbours could
move clk_reset_tree_112, the clk reset's hop across the east column, by 0.66 of the supply. On the
release layout it warned once, at placement, for the multiplexer's net (0.81). Neither figure is a
sign-off check. A wider spacing or a shield on the reset trees' hops across the columns would be
the cure, and was not tried.

The builder places every tree cell in a band, but legalisation moved 6 of the 578 into the first
sites of channel rows beside a band (four leaves at the east column's west mouths, two cells beside
the west column), and nothing checks where tree cells stand.

The levels limit of each tree equals the depth that the builder gives on this placement. A change
of the floorplan or of the units' placement that adds a repeater makes the check fail, which is
intended, but the limits then have to be derived again.
