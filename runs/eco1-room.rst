ECO 1: room kept in the crossbar strip (trial)
==============================================

Commit 8ff9459, reverted by d46f8df. Runs clock-gating and release-1-7 named one untried step for
ECO 1: a block layout that keeps room in the crossbar strip beside the sectors' store stages. This
trial kept the strip's rows from y = 938.4 to 1,020.0 um (x = 1,980.3 um to the core's east
edge), just north of sector 0's store stage, free of the block's cells through placement: 320
blockages, one for each stretch of a row between the taps and SRAM interface cells that stand
there. The final stage gave the rows back before the fill, so that the ECO takes them with the
fill.

The block
---------

``make eco-final`` in a worktree of 8ff9459 built the block from scratch. Its flow's own last
figures were setup +0.573 ns and hold +0.054 ns (release 1.7: +0.708 and +0.027 on the same
report). The room's rows held only fill and the 50 cells that stood there before placement; sector
0's store stage stood at y = 867 to 911 um (release 1.7: 881 to 935). No sign-off ran on this
block.

ECO 1 on it
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - Sector 0's new cells stood closer: 109 of 161 at y = 900 to 1,000 um (release 1.7: 155 of 158
       from 650 to 1,104 um). Before repair the worst path was -6.713 ns; the repair inserted 989
       buffers and ended at +0.037 ns on placement parasitics, with 2,136 new cells (goal: at
       most 1,714 added). The legalisations moved 100 and then 118 cells over 12 rows (up to 326.9
       um)
   * - Route
     - Incremental global route of 2,815 nets: 2,084 tracks over the least that the routes held,
       tightest near (1,973.4, 910.8) um at 802 %, between the store stage and the room, where the
       SRAM's east-edge pins come in; the detailed route ended with 3,735 markers (release 1.7's
       base: 4)
   * - Route ECO
     - Round 0: 101 pins over a slew or load limit, 3,735 markers, setup -1.860 ns; rounds 1 to 4
       stood between 2,541 and 2,868 markers and between -1.987 and -1.685 ns. The stage was
       stopped in round 5, as not converging

Finding
-------

Room beside the store stage draws the magnitude logic together, and its nets then meet the SRAM's
pin access and the store stage's own nets at the strip's west edge, where the route has the least
room. Spread out, as on the release 1.7 block, the logic routes with 4 markers but misses setup by
about 4 ns. Neither places the logic so that it both routes and meets timing. The block went
back to the release 1.7 flow (d46f8df), and ECO 1 stays open on it (run eco1-release-1-7).
