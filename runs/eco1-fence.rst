ECO 1: sector 0's logic in the strip's free rows
================================================

Commits 8267836 (fence rows for sector 0's new cells) and 203c3d5 (base drivers stay locked in the
route ECO). ECO 1 on the release 1.7 block (run eco1-release-1-7) spread sector 0's magnitude logic
over the full rows beside its store stage, and room kept there (run eco1-room) crowded the SRAM's
pin area. The crossbar strip's rows from y = 1,100 um up held under a fifth of cells at placement
and only fill in the final layout, so sector 0's new cells are fenced there.

What was run
------------

``make eco-final`` on the main build's block layout (final DEF sha256 451871ab69eeaf49..., as
eco/base_def.sha256 names; the block's route ECO and final stages ran again for 203c3d5 and wrote
the same DEF), first with 8267836 alone and then with both commits; ``signoff run
signoff/topsail_ulc_eco1.toml`` on each layout; the project's checks of mk/checks.mk on the
second, with sign-off's parasitics, and ``make check-eco-strips``.

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - The legalisations moved 56 cells over 12 rows (up to 304.1 um, a register file flop) and
       then 79 (up to 363.6 um, a repair buffer). The repair ended at +0.325 ns on placement
       parasitics (release 1.7's base before: -1.696 ns), with 1,894 new cells
   * - Route
     - Incremental global route of 2,569 nets: 600 tracks over the least that the routes held
       (1,714 before), tightest near (1,959.6, 938.4) um at 257 % (502 %); the detailed route
       ended with no marker (4 before)
   * - Route ECO, 8267836 alone
     - Round 0: 95 pins over a slew or load limit, setup -0.747 ns. Round 1 (the router's
       repair) reached 13 pins and +0.194 ns but moved the base driver load_slew23193, which the
       round had set free, and was taken back; rounds 2 to 4 were taken back for a pin of sector
       1's SRAM (dout1[24]) over its limit. The stage ended as round 0 left it
   * - Route ECO, with 203c3d5
     - Round 1 (the router's repair, with the set-free drivers locked): 2 pins over a limit, setup
       -0.113 ns, kept; round 3 (sizing) cleared the two pins. No later round changed anything,
       and the stage ended with 0 pins over a limit, 0 markers and -0.114 ns

Verdicts
--------

Sign-off of the layout of 8267836 alone (the pending list of 3a38b33): setup -0.745 ns (19
endpoints), 96 pins over the slew limit at ss, clock edge 158.69 ps at tt, cells added 1,896;
routing, DRC, LVS and antenna passed.

Sign-off of the layout of 203c3d5, before the pending list was written again (excerpt):

::

  PASS  frozen       8 of 8 items passed
  FAIL  slack        -0.11343 ns (at least 0), u_crossbar/u_sector0/write_magnitude[0]$_DFF_PP0_/Q
                     to u_apb/u_registers/peak[0][10]$_DFFE_PP0P_/D; 3 of 13268 endpoints miss, by 0.198 ns in all
  FAIL  clocks       slew/func/tt_025C_1v80: 158.5 ps (at most 150),
                     u_apb/u_registers/g_peak[0].peak_round[1]$_DFFE_PP0P_/CLK; 31 of 6388 pins over
  FAIL  goals        cells_added: 1995 (at most 1714); setup_slack_ns: -0.11343 (at least 0.35);
                     cells_removed: 438 (at most 426)
  FAIL  record       release 1.4's rows
  antenna, electrical, routing, lvs and drc: every item passed; each failed only on its pending
  row, which nothing failed under any more

Figures (sign-off): power 110.77 mW, setup -0.113 ns, hold +0.058 ns, standard cell area
461,548 um2, clock edge 158.5 ps at tt, 0 router markers and 0 DRC errors, cells added 1,995,
removed 438, resized 0, moved 0, nets rerouted 6,124, mutants 29 of 30 and 17 of 20, lines
95.8 % and branches 93.1 %.

Project checks on the layout of 203c3d5
---------------------------------------

- Clock tree: PASS, clk 3.370 ns and 0.492 ns of skew (6,316 sinks), pclk 3.227 and 0.400 ns.
- Trunk layers: PASS, clk and pclk with no segment off met3 and met4.
- Reserved tracks: FAIL, the block's 460 shapes and 161 SRAM pins (listed); ``make
  check-eco-strips``: PASS, 460 after the ECO and 460 before.
- Padding, reset trees (rst_n 8 levels, presetn 3, scan_en 12), scan shift (6,387 flops) and reset
  four-state: PASS.

Clean clone
-----------

``make signoff`` in a clean clone of 4c99704 beside the repository, with an empty HOME, built both
layouts from scratch: the block's final DEF is the one eco/base_def.sha256 names, and ECO 1's
final DEF is the same as the main build's (sha256 b9fdd767de0bc7c4...).

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN topsail_ulc_eco1 (not signed off): 27 passed; open: slack, clocks, goals, record;
          not applicable: rebuilt, levels, faults

The project's checks then passed on both layouts but for reserved tracks (listed), and ``make
check-eco-strips`` passed (460 shapes before and after); the target exited with status 2 for the
reserved-track check.

What is still open
------------------

Listed in signoff/pending: setup (-0.113 ns on three paths from sector 0's magnitude flops, which
now stand in the strip's top rows, to the register file's peaks, against the goal of +0.35 ns),
the clock edge of one leaf that took new register file flops (158.5 ps), cells added (1,995 against
1,714) and removed (438 against 426), and the record, which holds release 1.4's ECO layout. The
placement stage's clock leaf estimate read this leaf under 145 ps. No timing repair of the paths
to the register file was tried beyond the route ECO's rounds.
