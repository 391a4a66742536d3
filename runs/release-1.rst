Release 1.0
===========

``make signoff`` ran once from a clean checkout of commit 3b20ba6: synthesis, every
layout stage to the GDS, the whole sign-off and the project's own checks. The sign-off ended
``SIGNOFF OPEN``: 25 checks passed, and the antenna, electrical, routing, DRC and record checks
failed only on items of the list of open items. ``make signoff`` itself exits 1, because two of the
project's checks fail (reserved tracks and trunk layers), as listed. The build reproduced the layout
of commit e4a7c89 (run sram-interface-2) stage by stage: 693 tracks of global route overflow, 3.502
ns of clk insertion after the tree, 72 router markers after the route ECO stage.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   11 of 19 items passed
   OPEN  routing      5 of 9 items passed
   OPEN  drc          3 of 4 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN topsail_ulc (not signed off): 25 passed; open: routing, antenna, drc, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Worst setup at ss, tt, ff (ns)
     - +1.114, +4.558, +5.294
     - +17.367, +18.375, +18.724
   * - Worst hold at ss, tt, ff (ns)
     - +0.304, +0.111, +0.048
     - +0.304, +0.111, +0.048

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Pins over 0.5 ns of slew (ss, tt, ff)
     - 26, 20, 16 (worst load_slew23750/A, 2.263 ns at ss)
   * - Pins over their capacitance limit at ss
     - 4, outputs of buffers that the route ECO stage added; every SRAM read output is under 27.56 fF
   * - Antenna nets
     - 6
   * - Router markers
     - 97 (67 met4 and 4 met3 spacing, 21 met4 and 5 met3 shorts to SRAM pins or the strips'
       obstructions), at SRAM pins under or beside reserved strips
   * - DRC markers
     - 1 (m4.2 at 748.30, 415.77 um)
   * - LVS
     - clean
   * - Power at tt, IR drop
     - 122.5 mW (62.8 mW of it the SRAMs' estimate), 0.065% (1.2 mV)
   * - Coverage, mutants
     - 95.7% of lines, 92.9% of branches; 30 of 30 over all modules, 16 of 20 in control logic
   * - Cells
     - 25,474 after synthesis, 39,952 placed with repair, taps and the interface, 435,096 um2

Project checks
--------------

.. code-block:: text

   FAIL block_shapes: 390 block shapes on the spacing strips (260 wires, 130 vias)
   FAIL sram_connections: 161 SRAM pins in use on the spacing strips (clock 9, write mask 9,
        address 0, data in 81, data out 53, other 9)
   INFO pin_access: 2946 segments within the pins of 692 trunk buffers and clock gates
   FAIL trunk_runs: 937 segments off met3 and met4 beyond pin access
   PASS padding: 12532 cells checked, 0 with less than 1 free site beside them
   PASS insertion: 3.231 ns, limit 3.50 ns
   PASS skew: 0.433 ns, limit 0.60 ns
   PASS chain0 to chain7: 256 bits shifted through every chain, as stitched
   PASS rtl, netlist: four-state reset

Record
------

The record check was open in the release run, since runs/signoff.csv did not exist. A second whole
sign-off of the same build with --record then wrote the run's 15 main figures into
runs/signoff.csv (setup +1.114 ns, hold +0.048 ns, 122.5 mW, 435,096 um2 of cells, among them),
which is committed as the sign-off command wrote it, and the list of open items lost its record row.
That second run ended SIGNOFF FAIL on the record check alone, because the row was still listed
while the check passed; every other check gave the release run's result.

Hand-off
--------

``make handoff`` then built every view from the same routed database and read each one back (run
handoff, section of the release layout). What was not run: no capture-mode scan patterns, no
timing model compared at tt or ff, and no LVS of the hand-off netlist apart from sign-off's own.
