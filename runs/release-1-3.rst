Release 1.3
===========

Release 1.3 is commit 46bbe0f. It adds ECO 1 (the round peak registers PEAK<s>) to the routed
layout of release 1.2 and signs it off under its own configuration, topsail_ulc_eco1. Its layouts
are those of commit bc4c048, from which ``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean
clone beside the repository (run eco1-b). Commit 46bbe0f adds the README that names the release
and the runs/signoff.csv that run wrote, with the rows of both configurations; the commits between
them change the hand-off make targets and tools/README.rst only, no input of either layout.

Verdicts
--------

The --record run on the clean clone of bc4c048:

::

  SIGNOFF PASS topsail_ulc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS topsail_ulc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release``, once on each configuration, in the same clone after it was brought to
commit 46bbe0f with a clean working tree, on the layouts it had built (46bbe0f changes no input
of them):

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS topsail_ulc_eco1: 31 passed; not applicable: rebuilt, levels, faults

  PASS  record       17 of 17 items passed      (each configuration)

A second clean clone, of commit 46bbe0f, then ran ``make signoff`` without --record, as a new user
would, in 37 minutes with other runs on the machine: both layouts built again (the same final DEFs
byte for byte), ``SIGNOFF PASS topsail_ulc: 30 passed`` and ``SIGNOFF PASS topsail_ulc_eco1: 31
passed``, each with its record 17 of 17, and the project's checks as in the table below (make
exits 2 on the listed reserved-track row).

The base layout's final DEF was written byte for byte as release 1.2's (sha256 353b299d...b6) and
the ECO's final DEF (sha256 79d89b26...06) was the same in the clean clone and in the main build.

Project checks
--------------

``make signoff`` runs the project's own checks on both layouts after the two sign-offs. In the
clean clone of bc4c048:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 layout
     - ECO 1 layout
   * - Reserved tracks
     - FAIL, 458 block shapes, 161 SRAM pins (listed)
     - FAIL, 458 block shapes, 161 SRAM pins (listed); strip comparison PASS, none added
   * - Clock trunk layers
     - PASS, 0 segments
     - PASS, 0 segments (234 trunk nets)
   * - Padding
     - PASS
     - PASS, 12,870 cells
   * - Clock tree
     - PASS
     - PASS
   * - Reset trees
     - PASS, 8 / 3 / 11 levels
     - PASS, 8 / 3 / 11 levels, 7,887 pins on their own trees
   * - Scan shift
     - PASS, 785 x 7 and 784
     - PASS, 797 x 4 and 798 x 4, every chain shifted
   * - Four-state reset
     - PASS
     - PASS

``make signoff`` therefore exits non-zero although both sign-offs pass, as for release 1.2.

Figures
-------

The two layouts' figures side by side are in runs/eco1.rst (Before and after) and the README.

Hand-off
--------

``make handoff`` in the same clone at commit 46bbe0f wrote the views of both layouts, the ECO's
through ``make handoff-eco``, and read each back once. Every read-back passed on both: the GDS (one
top cell, 2,037.80 x 1,272.96 um), the abstract (a tiny top routed clk and a remote input to the
block and a met4 net over it on the open track at x = 1,256.26 um; every free track open and every
other obstructed), the timing models at ss, tt and ff (no figure over 0.02 ns from flat timing),
the LVS netlist (36,276 cells in the base layout and 37,526 in the ECO's, 9 macros, no supply pin
off VDD and VSS) and the parasitics (no loaded net without them). The read-back shows that each
view can be used; it is not a sign-off check.

.. list-table:: clk and pclk at the register pins (hand-off parasitics, ns)
   :header-rows: 1

   * - Corner
     - Base clk latest / skew
     - ECO 1 clk latest / skew
     - Base pclk latest
     - ECO 1 pclk latest
   * - ss_100C_1v60
     - 2.994 / 0.462
     - 3.074 / 0.542
     - 3.251
     - 3.308
   * - tt_025C_1v80
     - 1.712 / 0.278
     - 1.755 / 0.322
     - 1.900
     - 1.936
   * - ff_n40C_1v95
     - 1.125 / 0.173
     - 1.154 / 0.202
     - 1.259
     - 1.281

The ECO layout's clk tree has 6,309 sinks against 6,208. Its latest arrival grew by 29 to 80 ps,
and pclk's by 22 to 57 ps though no pclk sink was added. The cause was not analysed; the new
flops' loads on clk leaves and the coupling of the ECO's new wires beside the held tree wiring are
the likely ones. Sign-off's [frozen] clock_tree item passed on the ECO layout, and all figures stay
within the specification's 3.5 ns of insertion and 0.6 ns of skew.
