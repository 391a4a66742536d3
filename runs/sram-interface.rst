SRAM interface in the channel rows
==================================

The whole sign-off of commit 546b575 (run signoff-calibre) found 255 SRAM read outputs over the
macro's 27.56 fF at ss, 94 pins over 0.5 ns of slew and 17 antenna nets. All of them had one
cause. The first cell on every SRAM pin stood in a band, 140 to 480 um from the pin, because the
channels held no rows between their 4 um halos.

Change
------

The die stays at the outline of the freeze (2,037.8 x 1,273.0 um). Inside it the core margins
drop to two rows south and north, the halos on the macros' pin edges to 1 um, and the macros move
to south edges at 17.3, 438.2 and 859.1 um, so that the inner channels are 23.4 um. A script
(flow/sram_interface.tcl, run by the global placement stage after the scan swap) places the
capture flop of every read output, a buf_2 for every logic-driven input and a tie cell for every
constant input in the channel row beside its pin, fixed there before global placement. Global
routing reports the nets through each channel mouth (channel_mouths.rpt).

Runs to the routed layout
-------------------------

Every run below is on the synthesis of the stated RTL, at ss_100C_1v60, and each figure is the
flow's own estimate from the stage named. The runs were judged at global route, and only the
last went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel rows
     - Global route overflow
     - clk insertion after the tree
     - Note
   * - Seven rows in every inner channel, three in the outer ones
     - 3, 7, 7, 3
     - 459
     - 3.654 ns
     - Rows take the met1 tracks of the channel and repair fills them
   * - Two rows beside each pin edge
     - 2, 4, 4, 2
     - 118
     - 3.654 ns
     - All of it in the east column's first inner channel
   * - Two rows beside a read edge, one beside a write edge
     - 1 or 2, 3, 3, 1 or 2
     - 31
     - 3.649 ns
     - The RTL of the freeze
   * - The same on the RTL with bank bit maps
     - as above
     - 785
     - 3.468 ns
     - The multiply array packed to 62% near the second channel of the tap band
   * - Placement density 0.58
     - as above
     - 38
     - 3.770 ns
     - A balancing buffer overshot on a late tap
   * - Clock taps of 150 registers and 200 um, balance step 0.3 ns
     - as above
     - 5
     - 3.461 ns, skew 0.374 ns
     - Routed and signed off as run sram-interface-1

Two further variants were judged at global route and dropped. Keeping repair off the pin nets
(set_dont_touch on the net between each pin and its cell) kept every driver beside its pin, but
repair then put 214 cells into the east column's first inner channel and global routing overflowed
by 302 tracks there. Filling the free sites of the channel rows with fixed fill, so that repair had
to stand in the bands, raised the overflow to 4,259 tracks across every channel and the tree to
3.957 ns.

Clock taps that reached from a band along a channel were the latest before balancing (3.587 ns at
clock_tap_0_2). A tap of its own for each channel's flops made the tap band's taps later still
(3.802 ns), and was dropped. Smaller taps (150 registers, 200 um) took the latest tap to 3.367 ns.
A balance step above one clkbuf_4's delay (0.22 to 0.36 ns) stopped the overshoot that had put a
counter's gate, behind five balancing buffers, at the end of the tree.

Sign-off of the routed layout (run sram-interface-1)
----------------------------------------------------

The whole sign-off of commit 2d25681 ended SIGNOFF FAIL only because the pending list still held
the capacitance row and had none for the slew at tt and ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - 546b575 (signoff-calibre)
     - 2d25681 (sram-interface-1)
   * - SRAM read outputs over 27.56 fF at ss
     - 255, worst 404.9 fF
     - 0, worst 25.08 fF
   * - Pins over 0.5 ns of slew at ss
     - 94, worst 3.008 ns
     - 65, worst 1.531 ns (rebuffer9370/A)
   * - Antenna nets
     - 17
     - 5
   * - Router markers
     - 90
     - 97
   * - DRC markers
     - 6 (m4.1 4, npc.2 2)
     - 12 (m4.1 2, m4.2 2, npc.2 8)
   * - Setup, hold (worst of every mode and corner)
     - +0.628, +0.024 ns
     - +0.894, +0.027 ns
   * - clk insertion and skew on the sign-off parasitics (project check)
     - 3.365, 0.353 ns
     - 3.195, 0.491 ns
   * - IR drop, power at tt
     - 0.073%, 123.0 mW
     - 0.065%, 121.9 mW

Of the 65 slew misses, 31 are SRAM address and data inputs. Repair at the tree and global route
stages had taken out the buffers beside those pins and driven them again from the bands, 140 to
200 um away (261 of 748 SRAM pins had their first cell over 100 um away in the routed layout).
The rest are nets of the tap band's adder tree and buffer chains that repair at global route leaves
alone, because buffering for slew there had crowded the channels. All eight npc.2 markers are an
and2_0 beside a cell whose NPC reaches the shared edge.

Both are taken up in the next build: a route ECO stage extracts the routed wires, repairs slew and
capacitance once and routes the touched nets again (on this layout 66 slew misses fell to 18 on
the estimates, with 123 nets rerouted and 73 router markers as before), and the masters whose NPC
stops within 0.27 um of a side edge (and2_0 and conb_1, read from the kit's cell layouts) get a
site of padding.

Route ECO stage
---------------

The ECO stage was then tried in two forms, each on a build of its own. Figures are sign-off's at
ss unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Build
     - ECO stage
     - Slew misses, capacitance misses
     - Antenna nets
     - Router markers
     - Worst hold
   * - e4a7c89 (run sram-interface-2, partial sign-off)
     - One round: repair on the extracted routes, the touched nets routed again
     - 26, 4 (buffers that repair added, once routed)
     - 6
     - 72
     - +0.055 ns (flow, ff)
   * - 87af59a (sign-off stopped after its timing checks)
     - Two rounds, and in the first a buf_2 put back beside each of 318 SRAM inputs whose driver
       stood over 40 um away
     - 63, 3
     - 7
     - 633 (109 after the first round)
     - -0.021 ns (shift, ff, u_apb reset acknowledge into its pclk synchronizer)

The second form was worse on every figure. Driving 318 pins anew rerouted 1,248 nets, and the slew
misses it was meant to remove came back on the long nets into the new buffers. The flow keeps the
single round (commit eb8e03b).
