Second and later routings
=========================

The flow was changed after the first sign-off (runs/signoff-first.rst) and run again three times.
The second run used the netlist of the first. Before the third, the RTL gained the round sync
input, and synthesis and placement were redone, so the third and fourth runs place a different
netlist.

Second run
----------

Hold was repaired in the functional and the shift mode at ss and ff, and two delay cells at the
pclk port brought pclk's mean arrival to within 0.33 ns of clk's. Every net of the trunk was held
to met3 and met4 net by net, and the tree aimed at 0.15 ns of sink slew. After the first detailed
route, antennas were repaired on the routed nets and the router ran once more from where it had
stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Router markers after routing
     - 569
     - 72 (600 before the antenna repair)
   * - Nets over the antenna ratio
     - 427
     - 64 (477 before the repair)
   * - Worst hold, flow's own, all scenes
     - 0.084 ns (functional only)
     - 0.053 ns (both modes)
   * - Worst setup, flow's own extraction
     - -0.513 ns
     - 0.665 ns
   * - Trunk wire on met1 and met2
     - 2.0 and 5.2 mm
     - 0.03 and 0.3 mm, in jogs under 2 um at pins
   * - clk insertion and skew, routed
     - 3.442, 0.471 ns
     - 3.482, 0.490 ns

The routed insertion sat 0.02 ns under the limit, at the SRAM clock pins, which were joined to the
leaf nets of nearby flops and so hung at the end of a wire from the leaf buffer. The padding check
also failed on 73 cells, since the diodes of the second antenna repair were placed without the
padding rule, which that stage had not set.

Third run and the tree
----------------------

On the new netlist the same tree reached 3.539 ns at the placement estimate, before any routing,
and the run was stopped there. Trees built on that placement:

.. list-table::
   :header-rows: 1

   * - Tree call
     - clk insertion (ns)
     - Skew (ns)
   * - Aim 0.15 ns, stock clustering
     - 3.539
     - 0.170
   * - The same, 250 um between buffers at most
     - 3.529
     - 0.233
   * - The same, clkbuf_8 and clkbuf_16 only
     - 4.143
     - 0.191
   * - Aim 0.15 ns, clusters filled to 30, 40 or 60 sinks
     - 3.171
     - 0.174

The fourth run took the filled clusters, set the padding rule before the route's antenna
repair, and gave each SRAM clock pin a leaf buffer of its own beside the leaf buffer of its
nearest ungated flop. pclk was delayed by the smaller clkdlybuf4s18_2 and never past clk's mean
arrival.

Fourth run
----------

Global routing of the new placement left 2,756 gcell edges short of tracks, and the repair on the
global routes raised that to 5,262: it buffered 908 nets for slew (1,319 buffers) and added 756
hold buffers, most of them in the channels. The router ended at 14,749 markers after nine rounds
and 13,103 after the antenna repair. Without the slew buffering, setup and hold met on the
global routes at every scene and the overflow stayed at 2,749 edges, so that stage now repairs
setup and hold only.

Fifth to seventh runs
---------------------

The placement stage then began to fence each unit to its band during global placement, which
took the overflow after the tree from thousands of edges to 8 to 16. The tree on the fenced
placement came out far slower, and it moved with every small change:

.. list-table::
   :header-rows: 1

   * - Placement and tree call
     - clk insertion (ns)
     - Skew (ns)
   * - Fifth run, aim 0.15 ns, filled clusters
     - 4.494
     - 0.354
   * - The same placement, stock clustering
     - 3.956
     - 0.275
   * - The same placement, 300 um between buffers at most
     - 3.246
     - 0.599
   * - The same placement, 400 um between buffers at most
     - 3.388
     - 0.486
   * - The same placement, aim 0.17 ns
     - 3.155
     - 0.250
   * - Sixth run, placed anew, aim 0.17 ns
     - 3.653
     - 0.417
   * - The same placement, aim 0.15 ns and every clock gate at sdlclkp_4
     - 3.261
     - 0.272
   * - Seventh run, aim 0.15 ns
     - 3.340
     - 0.165

The latest sinks of the sixth run sit behind a clock gate in the west band: five trunk levels,
a leaf buffer that also drives the gate, the gate (0.40 ns) and one more buffer, and the builder
delays the rest of the tree to match. The fifth and sixth runs were stopped at the tree, and the
seventh, aimed at 0.15 ns again, was routed. Its figures are in runs/signoff-second.rst.
