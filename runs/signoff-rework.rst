Whole sign-off of the reworked floorplan
========================================

``make signoff`` rebuilt every stage from commit 47992da (the RTL with the round sync, the band
fences, the register file beside ulc_energy, bands sized by their area after repair, and the east
column ordered sector 1, energy SRAM, sector 0) and ran the whole sign-off, both modes at every
corner, in 24 minutes after 9 minutes of layout. The verdict was ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed     (only the stale pending row)
   FAIL  electrical   6 of 19 items passed
   FAIL  slack        42 of 44 items passed   (only the two stale pending rows)
   FAIL  clocks       16 of 17 items passed   (only the stale pending row)
   FAIL  routing      5 of 11 items passed
   FAIL  lvs          10 of 11 items passed   (only the stale pending row)
   OPEN  antenna      0 of 1 items passed
   OPEN  drc          3 of 5 items passed
   SIGNOFF FAIL topsail_ulc (not signed off): 21 passed; failed: crossings, routing, lvs, slack,
   clocks, electrical; open: antenna, drc, record

The failures marked stale are rows of the list of open items under which nothing fails any more,
which the sign-off command asks to remove. They were removed after this run.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - 0.931
     - 0.333
   * - func
     - tt_025C_1v80
     - 3.254
     - 0.138
   * - func
     - ff_n40C_1v95
     - 3.588
     - 0.054
   * - shift
     - ss_100C_1v60
     - 16.268
     - 0.383
   * - shift
     - tt_025C_1v80
     - 16.744
     - 0.138
   * - shift
     - ff_n40C_1v95
     - 17.078
     - 0.054

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First sign-off (runs/signoff-first.rst)
     - This run
   * - Worst setup, func, ss
     - -0.054 ns
     - 0.931 ns
   * - Worst hold
     - -1.647 ns (shift, ss)
     - 0.054 ns (ff)
   * - Router markers
     - 810
     - 89
   * - DRC markers
     - 144
     - 6
   * - LVS shorts
     - 94
     - 0
   * - Nets over the antenna ratio
     - 426
     - 17
   * - SRAM read outputs over 27.56 fF at ss
     - 250
     - 251
   * - Pins over 0.5 ns of slew at ss
     - 176
     - 89
   * - Power at tt (SRAMs 64.0 mW of it)
     - 121.7 mW
     - 119.4 mW
   * - Static drop
     - 0.07%
     - 0.07%
   * - Mutants caught, all and control logic
     - 
     - 96.7% and 80%
   * - Line and branch coverage
     - 
     - 95.6% and 92.9%

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reserved met4 tracks, spacing keep-out
     - 677 shapes: 178 SRAM pins in use, 371 wires and 128 vias
   * - Clock trunk layers
     - 1,374 segments off met3 and met4
   * - Padding
     - 12,652 cells checked, none without a free site on each side
   * - Clock insertion and skew at ss, without derates
     - 4.323 ns and 0.352 ns on the sign-off run's parasitics; 4.105 ns and 0.415 ns on the
       platform's extraction rules
   * - Scan shift
     - all eight chains (787, 787 and six of 786 flops) shift 256 bits as stitched
   * - Four-state reset
     - no unknown control output, RTL and synthesized netlist

Cause and what follows
----------------------

Timing, LVS and the crossings are closed. What is left comes from the SRAM channels and from the
clock tree. The capture and write-data flops of the banks stand in the bands because the channels
hold no rows, so the read outputs drive up to 343 fF against the macro's limit of 27.56 fF, the
write data reaches the next bank slowly, and the wires into the pins leave router markers and
antenna runs in the channels of the middle and east columns. The clock tree misses the insertion limit: the
flow's own report gave 4.21 ns after the tree and 4.11 ns after routing, and the sign-off
parasitics give 4.32 ns, against 3.5 ns. The project's check first read 2.80 ns on
the routed wires, because its timer received no wire parasitics from the extraction. With that
mended it reads 4.11 ns with the platform's rules and 4.32 ns on the sign-off parasitics.
The next steps are a tree built and checked against the sign-off command's RC (the *.calibre
rules), buffering at the APB ports that moved, and rows in the channels for the SRAM flops, which
the fixed outline can give only to two channels a column.

Not checked here: the scan shift and four-state checks ran on this run's netlists, but gate-level
simulation of the scan chains in capture mode was not run, and the SRAM's timing rests on its
typical view, so every slack involving an SRAM is an estimate.
