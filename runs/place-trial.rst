Trial placement of the first whole netlist
==========================================

The flow's stages ran from the floorplan to detailed placement on a netlist synthesized from the
RTL at commit b422e99 with the APB target's files as they then stood, TAPS = 6, by the project's
synthesis script. Synthesis gave 26,673 cells, 6,639 of them registers. Timing is at
ss_100C_1v60 under constraints/func.sdc with scan_en and test_mode left free, with ideal clocks
and placement parasitics. Nothing here rests on routed parasitics, and the SRAM views are
typical only, so every timing figure is an estimate.

Floorplan
---------

The outline follows from 45 % of the scan netlist's cell area (337,067 um2) over the core less
the macros and their 4 um halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2042.40 x 1275.68 um (aspect 1.601)
   * - Core
     - 11.96, 10.88 to 2030.44, 1264.80 um, 461 rows
   * - Utilization, plan's definition
     - 44.89 %
   * - Channels between macro edges, south to north
     - 17.3, 16.5, 16.5, 19.1 um
   * - Reserved met4 tracks
     - 444, every 4.60 um from x = 0.46 um

The channels miss the plan's 40 um by far. The scan netlist is 337,000 um2 against the plan's
450,000 um2, so the fixed aspect and utilization give a core only 1,254 um high, and three macros
take 1,192.5 um of it. The plan changes the arrangement in that case, not the outline.

.. list-table:: Macros
   :header-rows: 1

   * - Column
     - Macros, south to north
     - x (um)
     - Orientation
     - Pins on reserved tracks, width keep-out
   * - West
     - banks 0, 1, 2
     - 57.01
     - R0
     - din0 2, 24, 28, 31, dout1 0, 9, 20, 31
   * - Middle
     - banks 5, 4, 3
     - 696.41
     - MX
     - the same eight
   * - East
     - sector 1, sector 0
     - 1446.21
     - R0
     - the same eight
   * - East
     - energy
     - 1445.77
     - MY
     - din0 8, 23, 27, 30, dout1 14, 19

With the keep-out at half the met4 width, no x clears every data pin. The best leaves seven data
bits of each tap bank on reserved tracks (0, 2, 9, 20, 24, 28 and 31) against four spare bits,
so three bits in use stay on a track in every bank. The sector banks use all 32 bits, so eight
pins stay on tracks in each. With the keep-out widened by the met4 spacing (0.45 um), the best x
still leaves 15 bits of a tap bank and 19 pins of a sector bank on tracks. No x clears every
supply stripe under either definition, because the two stripes at each side of the macro are
5.14 um across and the gap between two reserved strips is at most 4.3 um. The grid stage
therefore drops the vias on the stripe that a track crosses (126 vias) and joins each macro
through its clear stripes, and the grid stays connected.

The first run put the met4 straps 0.8 um west of the middle between two tracks, because the grid
generator's offset places a strap's centre line, not its edge. They still cleared the tracks
under the width keep-out, but under the spacing keep-out the generator dropped most of them, 8
pieces against 43. The grid stage now centres them and fails on any strap off the middle or any
grid wire on a track. The figures below are from the second run, with centred straps.

Placement and repair
--------------------

Global placement ended at an overflow of 0.0998 at a density of 0.62. Repair inserted 4,394
buffers for slew, capacitance and fanout, then 4,532 for setup and removed 1,278. scan_en ends
on one buffer, and the placed check passes every item.

.. code-block:: text

   worst slack max 0.311
   tns max 0.000
   worst slack min 0.142
   chain 7: 829 flops (90 pclk behind scan_lockup_7), from u_apb/u_clk/read_data_hold[28] to u_apb/u_pclk/held_data[7]
   PASS scan_chains: lengths 830 830 830 830 830 830 830 829

.. list-table:: Placed density
   :header-rows: 1

   * - Band
     - Width (um)
     - Floorplan estimate, padding included
     - Placed
   * - West
     - 41.0
     - 31.1 %
     - 42.1 %
   * - Tap
     - 151.6
     - 54.8 %
     - 59.0 %
   * - FFT
     - 261.6
     - 54.8 %
     - 58.7 %
   * - East
     - 100.5
     - 54.7 %
     - 56.8 %

The channels hold almost no cells (under 0.1 %), since their soft blockages and halos leave them
under 11 um of rows. Global routing of the placed design ended with no overflow, at the channel
mouths or elsewhere.

Trial clock tree
----------------

Insertion and skew are the spread of propagated arrivals at ss without derates over every sink,
the 18 SRAM clock pins included. The SRAM clock pins were taken off before each tree and hung on
the nearest leaf net of their clock after it.

.. list-table::
   :header-rows: 1

   * - Tree
     - First run: insertion, skew (ns)
     - Second run: insertion, skew (ns)
   * - Stock, clkbuf_16 root, the library's slew limit
     - 3.648, 0.139
     - not run
   * - Stock, clkbuf_16 root, sink slew aim 0.3 ns
     - 2.970, 0.253
     - 3.038, 0.170
   * - Script-built trunk, 16 equal taps, gated nets listed
     - 4.241, 2.145
     - not run
   * - Script-built trunk, 4 row taps, gated nets listed
     - 4.585, 1.980
     - not run
   * - Script-built trunk, 4 row taps, gates at the last level, slew aim 0.3 ns
     - 3.047, 0.238
     - 3.336, 0.594

With the library's slew limit the stock tree took 8 to 11 levels and missed 3.5 ns, as the plan
expected. An aim of 0.3 ns on the sinks' slew gave it stronger, shallower levels and met both
limits in both runs. Each clkbuf_16 stage of the script-built trunk costs 0.4 to 0.5 ns at ss
with its long wires, so the trunk reaches its row taps at about 1.4 ns. Listing the clock gates'
outputs among the tree's nets gave the gated registers trees of their own after the gate,
unbalanced against the rest. Left off the list, the gates stay at the last level and the tree
builder counts the time behind them. The trunk then met both limits in the first run, but its
skew rose to 0.594 ns in the second, whose placement differs only by the grid's straps, because
the leaf trees under the four taps are built apart and nothing balances them against each
other. The 16-tap form is not balanced either, because taps of equal count span very different
areas. pclk's 90 sinks reach about 0.75 ns under the trunk trial and 1.04 ns under the stock
tree.

Static drop
-----------

With 4 mW for each SRAM and an activity of 0.2 the block draws 70.8 mW at ss. The worst drop
fed on every met5 strap, as sign-off feeds the block pins, is 1.3 mV on VDD and 9.3 mV on VSS
(0.58 %). Fed only at the west and east edges it is 5.4 mV and 13.7 mV (0.86 %). Both are well
inside 3 %, without the clock tree's power.

Run times
---------

On four threads: floorplan 13.5 s, grid 0.7 s, scan swap 0.3 s, global placement 3.2 s,
stitching 0.6 s, detailed placement and repair 13.6 s, report with global routing 4.4 s, stock
tree 11.2 s, trunk tree 4.3 s, drop estimate 2.0 s.

Not checked
-----------

Hold was not repaired, and nothing was routed, so the reserved tracks, the trunk layers and the
padding are not yet measured on wires. The tree figures rest on placement parasitics without
derates, and no timing was repaired behind either tree. The clock tree's power is missing from
the drop figures.
