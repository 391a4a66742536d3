Runs
====

Each row is one run that decided something, with its record. Slack is at ss_100C_1v60 in the
functional mode unless the record says otherwise, and the figures of runs before sign-off are the
flow's own estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Worst setup (ns)
     - Total negative (ns)
     - Worst hold (ns)
     - Overflow
     - DRC markers
     - Cell area (um2)
   * - synth-taps
     - 42a8427
     - Synthesis at five, six and seven taps
     - 
     - 
     - 
     - 
     - 
     - 291,762 at six taps
   * - place-trial
     - b422e99
     - Detailed placement, trial clock tree
     - +0.390
     - 0
     - +0.142
     - 0 after placement
     - 
     - 337,067 (scan netlist)
   * - route-first
     - d707036
     - GDS
     - -0.513
     - -1.979
     - +0.084
     - 2,061 edges
     - 569 router markers
     - 
   * - signoff-first
     - d707036
     - Whole sign-off, SIGNOFF FAIL
     - -0.054
     - 
     - -1.647 (shift)
     - 
     - 144 (810 router markers)
     - 
   * - route-second
     - e30554d
     - GDS
     - +0.665
     - 0
     - +0.053 (both modes)
     - 
     - 72 router markers
     - 
   * - floorplan-rework, fences
     - 2433a37
     - Global route after repair
     - +0.615 placed
     - 
     - 
     - 1,444 edges
     - 
     - 
   * - floorplan-rework, band sizing
     - 04c2bb7
     - Global route after repair
     - +0.22
     - 
     - 
     - 461 edges
     - 
     - 
   * - floorplan-rework, east column order
     - 17f9d35
     - Global route after repair
     - +0.37
     - 
     - 
     - 1 edge
     - 
     - 332,834 (scan netlist)
   * - signoff-rework
     - 47992da
     - Whole sign-off, SIGNOFF FAIL
     - +0.931
     - 0
     - +0.054 (both modes)
     - 
     - 6 (89 router markers)
     - 411,784 (placed, with repair)
   * - signoff-second
     - 5fc335a
     - Whole sign-off, SIGNOFF FAIL
     - +0.584
     - 0
     - +0.053
     - 0 after repair
     - 6 (84 router markers)
     - 
   * - signoff-third
     - 4fd8e2a
     - Sign-off of timing, clocks and layout (partial)
     - +0.573
     - 0
     - +0.041
     - 0 after repair
     - 89 router markers
     - 
   * - clock-calibre and signoff-calibre
     - 546b575
     - Whole sign-off, SIGNOFF OPEN
     - +0.628
     - 0
     - +0.024
     - 0 after repair
     - 6 (90 router markers)
     - 
   * - handoff
     - 546b575
     - Hand-off views, each read back by the tool that consumes it
     - +0.396 (hand-off netlist and parasitics)
     - 0
     - +0.046 (ff)
     -
     -
     -
   * - mutants
     - 023d685
     - Testbench mutants: 30 of 30 over all modules, 16 of 20 in control logic
     -
     -
     -
     -
     -
     -
   * - sram-interface-1
     - 2d25681
     - Whole sign-off, SIGNOFF FAIL (capacitance row cleared, new slew items)
     - +0.894
     - 0
     - +0.027 (ff)
     - 5 after repair
     - 12 (97 router markers)
     - 441,199 (placed)
   * - reserved-tracks
     - 2d25681
     - Three attempts at the SRAM pins on reserved strips
     -
     -
     -
     -
     - 401 router markers in attempt c
     -
   * - sram-interface-2
     - e4a7c89
     - Sign-off of timing, clocks and layout (partial), route ECO stage
     - +1.042 (flow)
     - 0
     - +0.055 (flow)
     - 693 after repair
     - 72 router markers
     -
   * - trunk-layers
     - e4a7c89
     - Trunk nets routed again three ways on the routed layout
     -
     -
     -
     -
     - 72 router markers
     -
   * - release-1
     - 3b20ba6
     - Whole sign-off from a clean checkout, SIGNOFF OPEN (release 1.0)
     - +1.114
     - 0
     - +0.048 (ff)
     - 693 after repair
     - 1 (97 router markers)
     - 435,096 (placed)
   * - route-overflow
     - 9069850
     - Global route (trials T1 to V9)
     - -0.03 (before routing)
     - 
     - +0.10 (ss)
     - 0 (V9), from 543
     - 
     - 
   * - sram-pin-access
     - dc8b56d
     - Detailed route and route ECO on the release 1.0 database
     - +1.040
     - 0
     - +0.050
     - 
     - 0 (router 0)
     - 
   * - route-eco
     - ecdd02f
     - Route ECO and final on the release 1.0 database
     - +0.831 (sign-off)
     - 0
     - +0.047 (ff, sign-off)
     - 
     - 
     - 
   * - trunk-layers (track phase)
     - 3dcfa28
     - Kit and trunk reroutes on the release 1.0 database
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1-1
     - df2e3ae
     - Whole sign-off, SIGNOFF OPEN (1 slew pin)
     - +0.834
     - 0
     - +0.018 (shift, ff)
     - 0
     - 0 (router 0)
     - 436,069
   * - trunk-access
     - da1896b
     - GDS with the trunk's pin access drawn and the trunk routed first, sign-off drc and slack
     - +0.826
     - 0
     - +0.025 (ff)
     - 0
     - 0 (router 0)
     - 
   * - reset-trees
     - 1318178
     - GDS, sign-off of slack (partial)
     - +0.27 (flow), +0.493 (sign-off)
     - 0
     - +0.05 (ff, flow), +0.033 (shift, ff, sign-off)
     - 0
     - 0 (router 0)
     -
   * - slew-extraction
     - b9b4569
     - GDS, sign-off electrical and slack (partial)
     - +0.834 (sign-off)
     - 0
     - +0.018 (shift, ff, sign-off)
     - 0
     - router 0
     -
   * - release-1-2
     - 5583891 (layout of b28ef62)
     - Whole sign-off, SIGNOFF PASS
     - +0.496
     - 0
     - +0.015 (shift, ff)
     - 0
     - 0 (router 0)
     - 431,813
   * - eco1
     - 32f8be4 (clean clone)
     - ECO 1 on the release 1.2 layout, whole sign-off, SIGNOFF FAIL (4 checks open, listed)
     - +0.456
     - 0
     - +0.009
     - 0
     - 0 (router 0)
     - 441,107
   * - eco1-b
     - bc4c048 (clean clone)
     - ECO 1 on the release 1.2 layout, whole sign-off of both configurations, SIGNOFF PASS for
       both (record eco1)
     - +0.417
     - 0
     - +0.019 (shift, ff)
     - 0
     - 0 (router 0)
     - 441,127
   * - release-1-3
     - 46bbe0f (layouts of bc4c048)
     - signoff run --release on each configuration, SIGNOFF PASS for both
     - +0.417 (ECO 1), +0.496 (base)
     - 0
     - +0.019 (ECO 1), +0.015 (base)
     - 0
     - 0 (router 0)
     - 441,127 (ECO 1)
   * - power
     - 0dcafcc to 8d4a079 (trials on scratch copies of the stages)
     - Clock tree stage and routed block, each change priced on release 1.3's workload activity
     - +0.429 (route ECO's measure after the power round)
     - 0
     - +0.063
     - 0 (29 and 2 in trials not kept)
     - 0
     - 404,637 (block)
   * - release-1-4
     - ad56a75 (layouts of 8d4a079)
     - make signoff in a clean clone, then signoff run --release on each configuration, SIGNOFF OPEN for both (power goal listed)
     - +0.388 (ECO 1), +0.430 (block)
     - 0
     - +0.064 (ECO 1 and block)
     - 0
     - 0 (router 0)
     - 415,433 (ECO 1)
   * - clock-gating
     - d5ad144 (first layout) to 9e9f821 (release layout); ECO 1 not carried
     - Block sign-off in the main build, all checks but record pass, on the first and the release
       layout; ECO 1's route did not close (67 markers at best, route ECO -2.74 ns)
     - +0.514 (first), +0.438 (release)
     - 0
     - +0.075 (first), +0.044 (release)
     - 6 and 13 tracks
     - 0 (router 0; one met4 hole filled by the final stage on the first layout)
     - 457,230 (release)
   * - release-1-5
     - 7b03d15 (layout), records after it
     - Clean clone beside the repository: signoff run --record and --release on the block, the
       project's checks, make handoff HANDOFF_ECO=0; ECO 1 not built
     - +0.438
     - 0
     - +0.044
     - 13 tracks
     - 0 (router 0)
     - 457,230
   * - release-1-6
     - 4a103c2 (layout), records after it; trials from 225b723
     - Sign-off of the block in the main build (SIGNOFF PASS) and in a clean clone (--record,
       --release), the project's checks, make handoff HANDOFF_ECO=0; ECO 1's stages as far as
       they run
     - +0.483
     - 0
     - +0.029
     - 30 tracks
     - 0 (router 0)
     - 456,783
   * - release-1-7
     - 6c6d874 (layout), records after it
     - Sign-off of the block in the main build (all but record pass) and in a clean clone
       (--record, --release: SIGNOFF PASS), the project's checks, make handoff HANDOFF_ECO=0;
       ECO 1's stages as far as they run
     - +0.709
     - 0
     - +0.058
     - 8 tracks
     - 0 (router 0)
     - 449,245
   * - eco1-room
     - 8ff9459 (trial), reverted by d46f8df
     - Block to GDS (flow's figures) with room kept in the crossbar strip; ECO 1 to the route
       ECO, stopped in round 5
     - +0.573 (block), -1.860 (ECO 1, route ECO round 0)
     - 
     - +0.054 (block)
     - 2,084 tracks (ECO 1)
     - router 3,735 (ECO 1)
     - 
   * - eco1-release-1-7
     - 70b4054 (layouts), 9cd18be and 38ee871 (sign-off lists)
     - ECO 1 on the release 1.7 block to GDS, whole sign-off: SIGNOFF FAIL (slack, goals,
       electrical, clocks, antenna, routing, LVS, DRC, record), every item listed; the project's
       checks
     - -3.955 (ECO 1)
     - -51.87
     - +0.052
     - 1,714 tracks (ECO 1's route)
     - 7 (router 78)
     - 463,372
   * - eco1-fence
     - 8267836 and 203c3d5
     - ECO 1 on the release 1.7 block to GDS with sector 0's cells in the strip's free rows, whole
       sign-off: fails slack, clocks, goals and record only, all listed; the project's checks
     - -0.113 (ECO 1)
     - -0.198
     - +0.058
     - 600 tracks (ECO 1's route)
     - 0 (router 0)
     - 461,548
