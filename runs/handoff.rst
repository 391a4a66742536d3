Hand-off views of the layout of commit 546b575
==============================================

The old hand-off block of the Makefile wrote one abstract that obstructed met4 over the whole die,
so the chip could route on none of the reserved tracks. It also extracted one set of parasitics
with the max-RC rules and used them for the models of all three corners, and it read nothing back.
``make handoff`` (mk/handoff.mk) now builds every view from the flow's last routed database and
reads each one back once. The run below used a copy of the routed database, DEF, netlist and GDS of
commit 546b575 with the run-time kit of that layout, under build/, since the layout is being
reworked:

.. code-block:: text

   make handoff FLOW_DIR=build/snap KIT_DIR=build/snap/kit \
       -o build/snap/10_final.odb -o build/snap/final.def -o build/snap/final.gds
   make handoff-cases FLOW_DIR=build/snap KIT_DIR=build/snap/kit ...

All views and read-backs took 51 s on four threads. The read-back shows that each view can be
read and used by the tool that consumes it. It is not a sign-off check.

.. list-table:: Views and their read-back
   :header-rows: 1

   * - View
     - Read back by
     - Result
   * - topsail_ulc.gds
     - Layout viewer script (scripts/handoff_gds.py)
     - one top cell topsail_ulc, 2,037.80 x 1,272.96 um, 395 cells, 53 layers, no empty cell
   * - topsail_ulc.lef
     - Router, a tiny top with the block placed and three nets routed (scripts/handoff_abstract.tcl)
     - clk and remote0_valid reached, a met4 net crossed the block on the open track at
       x = 1,256.26 um, 0 violations
   * - topsail_ulc.lef against the GDS
     - Free-track check (scripts/handoff_tracks.py)
     - 131 free tracks all open, 312 blocked tracks all obstructed
   * - topsail_ulc_ss_100C_1v60.lib
     - Timer, the model in a wrapper against the block's flat timing (scripts/handoff_model.tcl)
     - 20 figures of 10 ports within 3 ps
   * - topsail_ulc_tt_025C_1v80.lib, topsail_ulc_ff_n40C_1v95.lib
     - Written in their own sessions, not compared
     - 
   * - topsail_ulc.lvs.v
     - Place-and-route tool, linked with the LEFs (scripts/handoff_readback.tcl)
     - 34,995 cells, 8,778 taps, 9 macros, every supply pin on VDD or VSS
   * - topsail_ulc.v and the three SPEF files
     - Timer, linked with the three corners and each corner's parasitics
     - 35,004 instances, 38,541 nets with parasitics in each file, no loaded net without
   * - topsail_ulc_func.sdc
     - Timer, on the hand-off netlist and parasitics
     - setup +0.396, +3.036, +3.497 ns and hold +0.388, +0.124, +0.046 ns at ss, tt, ff
   * - topsail_ulc_shift.sdc, topsail_ulc.pins, rules.tcl
     - Not read back
     - 

Abstract
--------

The free tracks are found twice: by the writer from the database, and by the check from the GDS
with the SRAM's abstract laid over each macro. Both give 131. The router then refused the open
strips, because it kept the wide-metal spacing (0.4 um for met4 of 3 um or more) from the single
wide obstruction, and the crossing net went round the block. The obstruction now carries
DESIGNRULEWIDTH 0.3, and the check confirms on the GDS that no met4 of 3 um or wider lies within
0.55 um of a free track's centre. With that, the crossing net ran on the track.

.. code-block:: text

   tracks: 131 free from edge to edge, 312 crossed by macro metal, 0 by block metal only
   tracks: 115 of those crossed by macro metal meet only the macro's abstract, not its drawn met4
   PASS every free track is open in build/snap/handoff/topsail_ulc.lef, and every other is obstructed
   PASS abstract: chip_cross runs on met4 over the block inside the open track at x = 1256.26 um of the block

The check failed, as it must, on two abstracts made from the real one:

.. code-block:: text

   pass case covered: FAIL free tracks under the abstract's met4 obstruction: 2, first at 0.46 um
   pass case opened: FAIL crossed tracks left open in the abstract: 312, first at 55.66 um

Timing models
-------------

Each model was written with only its corner loaded and its own parasitics (max, nom and min calibre
rules), from the functional SDC without set_driving_cell. The first comparison at ss matched on
every input (setup and hold) and missed on every output by 0.21 to 0.22 ns. Without the block's
derates in the flat timing, the outputs matched and the inputs were 0.18 to 0.34 ns apart, so the
model's check arcs hold the derates and its clock-to-output arcs do not. With the block's cell
derates (0.95, 1.05) set on the model's instance, as the integration notes now ask of the chip:

.. code-block:: text

   port                 figure       flat    model     diff
   remote_sync          setup      -1.667   -1.667   -0.000
   remote_sync          hold        2.303    2.303   +0.000
   sector0_i[0]         max_out     4.680    4.682   +0.002
   apb_prdata[0]        max_out     4.704    4.707   +0.003
   apb_pready           min_out     3.947    3.946   -0.001
   PASS model: ss_100C_1v60 model against flat timing, 0 figures over 0.02 ns apart

The clock trees measured in the model sessions, without derates, are in the integration notes
(clk at ss: 3.238 ns insertion, 0.254 ns skew).

Open
----

The timer on the hand-off netlist and parasitics gives +0.396 ns of setup at ss and +0.046 ns of
hold at ff, against +0.628 ns and +0.024 ns in the whole sign-off (run signoff-calibre), which
extracts its own parasitics. The cause was not looked into. The tt and ff models, the shift SDC, the
pin order and the rule script's copy were not read back, and the LVS netlist was not compared with
the layout.

Release layout
--------------

``make handoff`` was run again in the clean checkout of the release (commit 3b20ba6, run
release-1), on its routed database, after ``make signoff``. Every view was built and read back:

.. code-block:: text

   PASS gds: topsail_ulc 2037.80 x 1272.96 um, 447144 instances, 53 layers
   PASS abstract: chip_remote routed to u_block on met2, met3, met4
   PASS abstract: chip_clk routed to u_block on met2, met3
   PASS abstract: chip_cross runs on met4 over the block inside the open track at x = 1256.26 um
   PASS every free track is open in topsail_ulc.lef, and every other is obstructed
   PASS netlist topsail_ulc.lvs.v: 39952 cells, 10040 taps, 9 macros, 0 supply pins off VDD and VSS
   PASS parasitics: 0 loaded nets without parasitics, 499 unused outputs without wire
   PASS model: ss_100C_1v60 model against flat timing, 0 figures over 0.02 ns apart

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, hold on the hand-off netlist and parasitics, func (ns)
     - +1.042, +0.333
     - +4.547, +0.129
     - +5.286, +0.054
   * - clk insertion, earliest, skew (ns)
     - 3.115, 2.677, 0.439
     - 1.720, 1.482, 0.238
     - 1.128, 0.969, 0.160
   * - pclk insertion, skew (ns)
     - 2.895, 0.011
     - 1.673, 0.009
     - 1.104, 0.007

The same 131 reserved tracks are free from edge to edge as on the earlier layout, over the four
bands (x = 0.46 to 51.06, 534.06 to 681.26, 1,164.26 to 1,495.46 and 1,978.46 to 2,033.66 um), and
the other 312 cross a macro column. On sign-off's own parasitics the clk tree at ss has 3.231 ns of
insertion and 0.433 ns of skew (project check, run release-1).

Release 1.1 layout
------------------

``make handoff`` was run again in the clean checkout of release 1.1 (commit df2e3ae, run
release-1-1), on its routed database, after ``make signoff``. Every view was built and read back:

.. code-block:: text

   PASS every free track is open in build/flow/handoff/topsail_ulc.lef, and every other is obstructed
   PASS gds
   PASS abstract: chip_remote routed to u_block on met2, met3, met4
   PASS abstract: chip_clk routed to u_block on met2, met3, met4
   PASS abstract: chip_cross runs on met4 over the block inside the open track at x = 1256.26 um of the block
   PASS model: ss_100C_1v60 model against flat timing, 0 figures over 0.02 ns apart
   PASS netlist topsail_ulc.lvs.v: 37880 cells, 9810 taps, 9 macros, 0 supply pins off VDD and VSS
   PASS parasitics: 0 loaded nets without parasitics, 480 unused outputs without wire

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, hold on the hand-off netlist and parasitics, func (ns)
     - +0.720, +0.348
     - +4.387, +0.131
     - +4.878, +0.047
   * - clk insertion, earliest, skew (ns)
     - 3.064, 2.656, 0.408
     - 1.710, 1.469, 0.241
     - 1.124, 0.973, 0.151
   * - pclk insertion, skew (ns)
     - 3.175, 0.012
     - 1.837, 0.008
     - 1.214, 0.006

The clk port is now a met4 pin, which the tiny top reaches on met2 to met4. The middle column stands 23.0
um further east, so the free tracks over the tap band run from x = 534.06 to 704.26 um (38) and
those over the FFT band from 1,187.26 to 1,495.46 um (68). The count stays 131, and the other 312
cross a macro column. The setup figure on the hand-off views (+0.720 ns) is the flow's own
extraction, which the sign-off's (+0.834 ns) does not repeat exactly. The pin requirements of the
resets and the round sync were not measured again; at ss the model of this layout asks -1.587 ns of
setup and 2.367 ns of hold at remote_sync, against -1.667 and 2.303 ns on the layout of 546b575.

Release 1.2 layout
------------------

``make handoff`` and ``make handoff-cases`` ran in the clean checkout of commit b28ef62 (run
release-1-2), on its routed database, after ``make signoff``. The parasitics now come from the
same extractor as sign-off's, and the model read-back covers all three corners and the reset pins:

.. code-block:: text

   PASS every free track is open in build/flow/handoff/topsail_ulc.lef, and every other is obstructed
   PASS gds
   PASS abstract: chip_remote routed to u_block on met2, met3, met4
   PASS abstract: chip_clk routed to u_block on met2, met3, met4
   PASS abstract: chip_cross runs on met4 over the block inside the open track at x = 1256.26 um of the block
   PASS model: ss_100C_1v60 model against flat timing, 0 figures over 0.02 ns apart
   PASS model: tt_025C_1v80 model against flat timing, 0 figures over 0.02 ns apart
   PASS model: ff_n40C_1v95 model against flat timing, 0 figures over 0.02 ns apart
   PASS netlist topsail_ulc.lvs.v: 36276 cells, 9810 taps, 9 macros, 0 supply pins off VDD and VSS
   PASS parasitics: 0 loaded nets without parasitics, 472 unused outputs without wire
   pass case swapped: FAIL model: ss_100C_1v60 model against flat timing, 22 figures over 0.02 ns apart

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup, hold on the hand-off netlist and parasitics, func (ns)
     - +0.495, +0.390
     - +4.375, +0.134
     - +4.832, +0.048
   * - clk insertion, earliest, skew (ns)
     - 2.994, 2.532, 0.462
     - 1.712, 1.434, 0.278
     - 1.125, 0.952, 0.173
   * - pclk insertion, skew (ns)
     - 3.251, 0.007
     - 1.900, 0.006
     - 1.259, 0.005
   * - remote_sync setup, hold (ns)
     - -1.411, 2.186
     - -0.928, 1.299
     - -0.630, 0.862
   * - rst_n, presetn release setup (ns)
     - 5.180, -2.959
     - 2.723, -1.711
     - 1.751, -1.124

The largest difference between a model and flat timing is 4 ps. Setup on the hand-off netlist and
parasitics (+0.495 ns at ss) now equals sign-off's (+0.496 ns), since both read the same
extraction. The rst_n release asks 5.18 ns at ss, against -0.824 ns on the layout of 546b575,
because the clk synchronizer now stands with its reset tree in the FFT band, about 1,500 um of
route from the pin. The same 131 reserved tracks are free, and 117 of the 312 blocked tracks meet
only the SRAM's abstract.
