ECO 1 on the release 1.7 block
==============================

ECO 1's stages built its layout on the release 1.7 block (final DEF sha256 451871ab69eeaf49...,
which eco/base_def.sha256 names), and sign-off judged it under topsail_ulc_eco1. It does not close:
setup misses by 3.955 ns in crossbar sector 0, and the route leaves shorts in the crossbar strip.
Every failing item now stands in signoff/pending with its figure, and the frozen except list was
written again for this block.

What was run
------------

- ``make eco-final`` in the main build of 70b4054 (block layout as in run release-1-7, built again
  from scratch; the base check passed).
- ``signoff run signoff/topsail_ulc_eco1.toml`` on that build, with the except list of 9cd18be
  (uncommitted at the time; it changes no build input) and the pending list of 70b4054.
- The project's checks of mk/checks.mk on the ECO layout, with sign-off's parasitics
  (CHECK_SPEF=build/signoff/topsail_ulc_eco1/parasitics/ss_100C_1v60.spef), and ``make
  check-eco-strips``.
- ``make signoff`` in a clean clone of 38ee871 (section Clean clone).

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Patch
     - 101 new registers, 801 gates in the cones, 18 register pins moved, 438 cells removed (154
       of them the block's repair buffers)
   * - Placement
     - The legalisations moved 56 cells over 12 rows (up to 307.6 um) and then 160 (up to 265.3
       um), since no place was free nearer. 155 of sector 0's 158 new cells stand from y = 650 to
       1,104 um in the crossbar strip, its store stage at 881 to 935 um. Before repair the worst path
       was -2.550 ns with 54 endpoints missing, after it -1.696 ns with 23, all into sector 0's
       write_magnitude, on placement parasitics
   * - Route
     - Incremental global route of 2,274 nets: 1,714 tracks over the least that the routes held,
       tightest near (1,959.6, 938.4) um at 502 %, where the SRAM's east-edge pins come in; the
       detailed route ended with 4 markers
   * - Route ECO
     - Round 0: 398 pins over a slew or load limit, 4 markers, setup -3.809 ns. Round 1 (the
       router's repair: 0 markers, 186 pins, -3.734 ns) moved the base cell
       u_crossbar/u_sector0/_1470_ and was taken back; round 2 (sizing) was kept at 339 pins, 38
       markers and -3.957 ns; rounds 3 to 5 were taken back (worse, or macro pins of sector 1's
       SRAM over a limit)

Sector 0's worst path after placement, store_q[0] to write_magnitude[13], runs through 33 cells
(24 gates of the two 16-bit magnitudes, their comparison and the select, and 9 repair buffers),
with hops of up to about 250 um between consecutive cells, from y = 685 to 1,071 um.

Verdicts
--------

Sign-off on the main build, before the pending rows (excerpt; the figures in signoff/pending):

::

  FAIL  antenna      0 of 1 items passed
  FAIL  electrical   11 of 19 items passed
          fail slew/func/ss_100C_1v60: 335 pins over; worst load_slew23625/A 1.915 ns (at most 0.5)
  FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -3.9554 ns (at least 0), u_crossbar/u_sector0/store_q[0]$_DFF_P_/Q
               to u_crossbar/u_sector0/write_magnitude[13]$_DFF_PP0_/D; 25 of 13269 endpoints miss
  FAIL  clocks       14 of 16 items passed
  PASS  frozen       8 of 8 items passed
          note: placement: frozen.except allows 438 changes
  FAIL  routing      4 of 12 items passed
  FAIL  lvs          9 of 10 items passed
  FAIL  drc          3 of 6 items passed
  FAIL  goals        9 of 12 items passed
          fail setup_slack_ns: -3.9554 (at least 0.35)
          fail cells_removed: 438 (at most 426)
          fail pending/power_mw: nothing fails under the pending row topsail_ulc_eco1:goals:power_mw: remove the row
  FAIL  record       11 of 17 items passed
  SIGNOFF FAIL topsail_ulc_eco1 (not signed off): 22 passed; failed: routing, antenna, drc, lvs,
          slack, clocks, electrical, goals, record; not applicable: rebuilt, levels, faults

With the except list of 70b4054 the frozen check also failed: 250 removed cells that it did not
allow, 3 spare clock leaves that entered the clock tree, and 238 listed names that matched no
change (release 1.4's removed cells).

Figures of the ECO layout (sign-off): power 110.85 mW, setup -3.955 ns, hold +0.052 ns (ff),
standard cell area 463,372 um2, clock edge 152.2 ps at tt, 78 router markers and 7 DRC errors,
cells added 1,546, removed 438, resized 10, moved 0, nets rerouted 6,119, mutants 29 of 30 and
17 of 20 (the block's four survivors), lines 95.8 % and branches 93.1 %.

Project checks on the ECO layout
--------------------------------

- Clock tree: PASS, clk 3.400 ns and 0.519 ns of skew (6,316 sinks), pclk 3.264 and 0.406 ns.
- Trunk layers: FAIL, 3 vias from li1 to met3 on clock_tap_0_clk at (647.6, 1027.0) um; listed.
- Reserved tracks: FAIL, the block's 460 shapes and 161 SRAM pins (listed); ``make
  check-eco-strips``: PASS, 460 after the ECO and 460 before.
- Padding, reset trees (rst_n 8 levels, presetn 3, scan_en 12), scan shift (6,387 flops on eight
  chains of 798 and 799) and reset four-state: PASS.

Clean clone
-----------

``make signoff`` was started in a clean clone of 38ee871 and stopped in ECO 1's route, once
run eco1-fence had changed the ECO's stages; the clean clone of the later layout is in run
eco1-fence.

What followed
-------------

The cause is the room in the crossbar strip: the magnitude logic's cells spread along it, and
kept together beside the store stage they crowd the SRAM's pin area (run eco1-room). Run
eco1-fence puts them in the strip's free rows above 1,100 um; its layout replaces this one, and
signoff/pending now gives its figures. The cells-removed bound of 426 was counted on release 1.2's
cones; this block's cones hold 438.
