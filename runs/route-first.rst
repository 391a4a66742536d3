First routing of the whole layout
=================================

The stages after placement ran once on the netlist of TAPS = 6 (25,428 instances after
synthesis), with the reserved keep-out widened by the met4 spacing. The clock tree stage built
the stock tree with clkbuf_16 at the root, an aim of 0.2 ns of sink slew and a skew bound of
0.3 ns, hung the 18 SRAM clock pins on the register tree and gave its 124 trunk nets a
double-width rule. Timing and hold were repaired at ss_100C_1v60 and ff_n40C_1v95 in functional
mode, then again on the global routes. Figures are the flow's own, at ss without derates for the
tree, and with the platform's extraction rules for the final slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Clock tree and repair
     - 35 s
     - 442 clk buffers, 12 levels, worst setup 0.618 ns, hold 0.061 ns
   * - Global route and repair
     - 60 s
     - 2,061 gcell edges short of tracks, 12 % of the die over capacity; worst setup -0.921 ns
   * - Detailed route
     - 9.5 min
     - 569 markers after eight rounds, 427 nets over the antenna ratio
   * - Fillers and extraction
     - 50 s
     - worst setup -0.513 ns, hold 0.084 ns
   * - GDS merge
     - 8 s
     - 209 cells from their own layouts

.. list-table:: Clock tree of clk
   :header-rows: 1

   * - Parasitics
     - Insertion (ns)
     - Skew (ns)
   * - Placement estimate
     - 3.095
     - 0.182
   * - Extracted, routed
     - 3.442
     - 0.471

Cause
-----

Global routing overflowed before any repair. The densest place is over the north-east corner of
bank 1 in the west column (298 % near 510.6, 800.4 um), and the rest lies in the tap band and in
the east column's channels. The SRAM obstructs met1 to met3 over 97 % of its area, so every
horizontal wire across a column, and every escape from the pins on a macro's north and south
edges, has to pass one of the column's four channels. These are 9.6 to 20.6 um high against the
40 um that the plan asks for. The router then stopped with its count falling too slowly (808 to
913 markers over 16 passes of its last round). Detours around the crowded places also lengthened
the clock's leaf and trunk nets, which moved the routed insertion to within 0.06 ns of the limit
and skew from 0.18 to 0.47 ns.

What followed
-------------

The whole sign-off ran on this layout (runs/signoff-first.rst). The flow was changed after it in
the ways that the layout alone can take: hold is repaired in the shift mode as well, pclk's tree
is delayed to clk's mean insertion, the tree aims at 0.15 ns, antennas are repaired again on the
detailed routes before a second routing pass, and the scan stitching keeps synchronizer first
stages away from the lockup latch.

Not checked
-----------

The trunk nets carry 2.0 mm of met1 and 5.2 mm of met2 wire, because set_routing_layers -clock
holds no net that leads on to registers. The channels are the floorplan's, and no change to the
stages after placement gives them the tracks they lack.
