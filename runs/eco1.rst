ECO 1
=====

ECO 1 adds the round peak registers PEAK<s> to the routed layout of release 1.2 (specification,
ECO 1: round peak registers). Each sector registers the magnitude of its writes, and the register
file keeps the running peaks and PEAK<s>. The layout was built by ``make eco-final`` in a clean clone
of commit 32f8be4 beside the repository, on the base layout, whose final DEF the same clone wrote
again byte for byte (sha256 353b299d...b6, release 1.2's), and signed off there by
``signoff run signoff/topsail_ulc_eco1.toml --record`` (run eco1, also run release-1-3).

Patch
-----

::

  registers: 6279 before, 6380 after, 101 added
  changed sinks: 18
  gates of the cones: 756
  nets of the cones that the layout has: 150

The changed registers are read_data_hold[16:0] and error_hold. The patch stage removed 426 cells of
their old cones (400 in u_apb/u_clk, 6 in u_apb, 20 repair buffers).

Layout stages
-------------

::

  e2 place:  new cells placed: 857, largest move from the starting place 466.6 um, mean 133.8 um
            new cells in the channels: 0
            own leaves: 6 (clock 4, reset 2)
            scan chain lengths after balancing by 7 runs: 797 797 798 797 797 798 798 798
            after repair: 1497 new cells
  e3 route: nets with changed pins: 2371
            nets held with the trunk, SRAM pin and long wiring: 1368
            nets whose wiring changed: 4161, of which 1792 without a changed pin
            router starts: 2, markers of the whole layout after routing: 0
  e4 route ECO (pins over slew and capacitance limits, router markers, worst slack in ns):
    round kind     slew   cap   drc   setup   setup    hold    hold
                                       func   shift    func   shift
        0 -         102     1     0   0.366  17.207  -0.010  -0.401
        1 router      8     0     0   0.366  16.689   0.048   0.051
        2 router      6     0     0   0.366  16.689   0.048   0.051
        4 sizing      2     0     0   0.366  16.689   0.048   0.051
        6 layers      0     1     0   0.366  16.689   0.048   0.051
    left: u_crossbar/u_sector1/u_sram/u_macro/dout1[22], 0.03 pF against 0.03 pF at ss

Before and after
----------------

Release 1.2 from its sign-off (run release-1-2), ECO 1 from run eco1. Slew is the worst pin and
the count of pins over the 0.5 ns limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Worst setup (ns)
     - +0.496
     - +0.456
   * - Worst hold (ns)
     - +0.015
     - +0.009
   * - Slew pins over the limit, ss and ff, both modes
     - 0
     - 0
   * - Capacitance pins over the limit
     - 0
     - 1 at ss in both modes (SRAM dout1[22] of sector 1, 28.2 fF against 27.56)
   * - Clock slew at the flops, tt
     - met
     - 8 pins over 150 ps, worst 158 ps
   * - Cells added, removed, resized, moved (goals 1,714, 426, 10, 0)
     - -
     - 1,652, 426, 9, **2**
   * - Nets rerouted (goal 7,500)
     - -
     - 4,932
   * - Cell area (um2), power at tt (mW)
     - 431,813; 121.4
     - 441,107; 122.1

Stage times
-----------

The ECO's stages took 26 minutes in the clean clone, two jobs sharing the machine: the patch and
the netlist stage under a minute, placement with its repair half a minute, the route 15 minutes,
the route ECO 9 and the final stage with the GDS 2. The base layout's full build, synthesis to GDS,
took 10 minutes in the same clone.

The release 1.2 testbench on the ECO netlist
--------------------------------------------

``make eco-base-bench ECO_BENCH_NETLIST=build/eco/flow/final.v`` ran the release 1.2 testbench,
unchanged, on the ECO's final netlist, and ``make eco-patched-bench`` the patched one:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 testbench
     - Patched testbench
   * - workload, phases, thresholds, masks, routing, saturation, fft, clk_reset, apb_reset, vectors
     - PASS
     - PASS
   * - registers
     - PASS, with exactly the expected errors: the reads of 0x050 and 0x054 complete without an
       error response, and 22 transfers are refused
     - PASS
   * - peak
     - (not in the release 1.2 testbench)
     - PASS

How the layout was reached
--------------------------

The first layouts kept the running peak and PEAK<s> in the sectors, east of the east SRAM column,
where the base layout's routing is full. These trials ran in scratch folders on the stages as they
stood between commits 60d457a and 7947408, each judged by its route and by timing on the sign-off
extraction after the route.

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells
     - Route
     - Result
   * - Peak in the sectors, every other net's wiring held
     - 1,588
     - global route 17,299 tracks over; 26,387 markers
     - the first scan stitching, by quota, sent links across the die along its south edge
   * - Same, chains balanced by runs between neighbouring chains, placer spreading in fences
     - 887
     - 453 tracks over; 1,361 to 6,084 markers, with 0 to 12 um of other wiring set free around
       the new cells
     - the router rests after one start without gain
   * - Same, incremental route with only the trunk held
     - 887
     - no marker, 4,200 nets rewired
     - setup -8.2 ns and 1,826 slew pins after the route; after 8 rounds of the route ECO (28
       minutes) -4.1 ns and 237 pins
   * - Peak pipelined once, placement repair
     - 2,094
     - 5,783 to 7,082 markers
     - setup +0.61 ns on the extraction of the routes as they stood
   * - Peak in the register file, leaves taken from the nearest register
     - 1,968
     - no marker
     - reset leaves grown to 600 by 750 um; 56 to 361 slew pins left after the route ECO
   * - Leaves by the smallest box, own leaves beyond 300 um, cones cut at reused nets
     - 1,362
     - no marker
     - sign-off: 2 slew pins at 0.51 ns on a reused net's base driver, clock slew 232 ps at tt
       on leaves with 8 new flops, 29 base cells moved by the diode repair
   * - Same, reuse kept, two flops a clock leaf, base cells locked through the route
     - 1,479
     - no marker
     - sign-off: two base nets across the east column, on the largest inverters, detoured to
       1,100 and 1,280 um and read 0.51 and 0.52 ns; clock leaves of 600 um read 320 ps at tt;
       8 base cells moved by the placement repair
   * - Cones copied whole, no net reused
     - 1,867
     - no marker
     - setup -0.70 to -0.86 ns on the sectors' magnitude paths after the route, with a 1 ns
       placement margin too
   * - As released: reuse, leaf classes apart, four flops a clock leaf, long nets held, base
       cells locked through the repair
     - 1,497
     - no marker
     - run eco1

What failed or went unchecked
-----------------------------

- The sign-off of ECO 1 is not clean: one SRAM output over its load limit, 8 clock pins over the
  clock slew limit at tt, and two base drivers moved after their sizing (signoff/pending).
- The project's clock trunk check fails on the ECO layout with 270 segments off met3 and met4: the
  own clock leaves hang on leaf nets, which the check then reads as trunk nets routed on met1 and
  met2.
- The route could not hold every other net's wiring; it holds the trunk's, the SRAM pins' and every
  base net of 400 um or more, and moved 1,792 other nets.
- ``make handoff-eco`` was written but not run on this layout.
- Sign-off verdict of ECO 1: ``SIGNOFF FAIL topsail_ulc_eco1 (not signed off): 26 passed; failed:
  frozen, clocks, electrical, goals``, each failing item listed in signoff/pending. Its figures were
  written into runs/signoff.csv by that run's --record, so later runs of this layout are compared
  with them.
