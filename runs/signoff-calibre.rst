Whole sign-off with the tree built on the sign-off extraction
=============================================================

``make signoff`` ran on the layout of the clock tree built against the max-RC calibre rules
(runs/clock-calibre.rst), merged with the other flow changes of the same day at commit 546b575.
The whole sign-off took 18 minutes and ended ``SIGNOFF OPEN``: every check that still fails is on
the list of open items, and timing, the clocks, the crossings, LVS, gate-level simulation,
equivalence, the grid, power and drop pass.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   7 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  routing      5 of 10 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  drc          3 of 5 items passed
   SIGNOFF OPEN topsail_ulc (not signed off): 25 passed; open: routing, antenna, drc, electrical,
   record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - 0.628
     - 0.259
   * - func
     - tt_025C_1v80
     - 2.863
     - 0.076
   * - func
     - ff_n40C_1v95
     - 3.250
     - 0.024
   * - shift
     - ss_100C_1v60
     - 15.812
     - 0.259
   * - shift
     - tt_025C_1v80
     - 16.353
     - 0.076
   * - shift
     - ff_n40C_1v95
     - 16.740
     - 0.024

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - runs/signoff-rework.rst
     - This run
   * - clk insertion and skew at ss, sign-off parasitics (project's check)
     - 4.323, 0.352 ns
     - 3.365, 0.353 ns
   * - Ports without a buffer
     - 47
     - 0
   * - Router markers
     - 89
     - 90
   * - DRC markers
     - 6
     - 6
   * - Nets over the antenna ratio
     - 17
     - 17
   * - Pins over the slew limit at ss
     - 89
     - 94
   * - SRAM read outputs over their load limit at ss
     - 251
     - 255
   * - Power at tt
     - 119.4 mW
     - 123.0 mW
   * - Static drop
     - 0.07%
     - 0.07%

The project's own checks, run by ``make signoff`` after the sign-off command: the clock tree
(3.365 ns, 0.353 ns), padding (12,599 cells), the scan shift through all eight chains (787, 787
and six of 786 flops) and the four-state reset check pass. The reserved strips (655 shapes, 178
of them SRAM pins in use) and the trunk layers (1,281 segments, jogs at buffer pins) fail, as
listed.

What is left lies at the SRAM pins: the capture flops cannot stand in the 8 to 9 um between
halos, so the read outputs drive long wires, and the pins that meet reserved strips leave router,
DRC and antenna markers where the router reaches them. The worst slew is a net across the most
crowded place of the tap band, beside a clock driver that the new tree placed there. The clock
insertion is 135 ps inside its limit on the sign-off parasitics. Mutant scores were 96.7% over
all logic and 80% in control logic, and coverage passed.
