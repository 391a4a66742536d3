Clock trunk layers
==================

The trunk-layer check splits the clk trunk's wires and vias below met3 into pin access (the via
stack and its pads within a trunk buffer's or clock gate's pin, widened by 0.10 um) and runs (every
other shape off met3 and met4). Runs must be 0. The trials below were made on the routed database
of the build of commit e4a7c89 (run sram-interface-2), each
routing the 244 trunk nets again and counting with the check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Runs (via1, via2, met1, met2)
     - Pin access (pads, vias)
     - Router markers
   * - 1. Layer range met3 to met4 set on each trunk net, double-width rule on met3 and met4 (the
       flow as it stood)
     - 937 (60, 411, 68, 398)
     - 2,946 (752, 2,194)
     - 72
   * - 2. The same without the double-width rule
     - 388 (9, 291, 12, 76)
     - 3,201 (821, 2,380)
     - 72
   * - 3. As 2, with the router keeping access vias up to met2 inside the pins
       (-via_in_pin_bottom_layer li1, -via_in_pin_top_layer met2)
     - 388 (9, 291, 12, 76)
     - 3,201 (821, 2,380)
     - 72

The runs left after attempt 2 are almost all a via2 one met3 track away from the pin, reached by a
short met2 wire (0.3 to 1.1 um), at the root, hub and driver buffers in the channels and at the
band edges. The router takes the nearest free met3 track. (The phase explanation first given here,
that a clkbuf_16 pin lies between tracks in some rows, was wrong; see the track phase below.) The via-in-pin setting did not change
a single shape, so the router already kept its vias inside the pins where it could. The clk port's
own via onto its met2 pin counts as a run, as the specification states.

A build with the trunk at single width from the tree on (commit eb8e03b, with other changes)
routed worse as a whole, with six shorts and a hold miss, so the released flow keeps the
double-width rule and its 937 runs, which stay open in the list of open items.

Track phase and track grid
--------------------------

A kit step (``flow/trunk_tracks.tcl``) now chooses the met3 y offset from the pin shapes of the
tree's buffers (clkbuf_4, clkbuf_8, clkbuf_16) and clock gates (sdlclkp_1, sdlclkp_2). A track
serves a pin when a stack of the kit's vias can stand on it with every pad below met3 inside the
pin widened by 0.10 um, in N and FS rows. Offsets from 0.315 to 0.365 um serve every pin, and the
platform's 0.34 um, their centre, is chosen, so the layout does not change. The least margin is
0.025 um, at the clock gates' CLK pin, and only with the rotated via2. An offset of 0 um leaves 10
pins without a track, and the kit step fails on it (tests/cases/trunk_tracks).

.. list-table::
   :header-rows: 1

   * - Master and pins
     - Input window (um)
     - Track over the input, N / FS rows
     - Margin (um)
   * - clkbuf_4 A, X
     - 0.795 to 1.285
     - 1.02 / 1.02
     - 0.225
   * - clkbuf_8 A, X
     - 0.755 to 1.285
     - 1.02 / 1.02
     - 0.265
   * - clkbuf_16 A, X
     - 0.805 to 1.285
     - 1.02 / 1.02
     - 0.215
   * - sdlclkp_1, sdlclkp_2 CLK, GCLK
     - 0.995 to 1.285
     - 1.02 / 1.02
     - 0.025

The runs therefore do not come from the phase. In the release 1.0 database only 12 of 1,642
horizontal trunk met3 wires lie on a track, because the global router, when the tracks cannot
carry the wires, lets the upper layers route at their least pitch (28.3% of all wire off the
tracks). The trials below were rerouted from the release 1.0 database, each with one change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Runs
     - Pin access
     - Router markers
     - Setup / hold at ss (ns)
   * - Release 1.0 (double width)
     - 937
     - 2,946
     - 72
     - +1.042 / +0.055
   * - Single width, from the tree
     - 545
     - 3,150
     - 1,140
     - -1.515 / +0.052
   * - Upper layers kept on the tracks
     - 613
     - 3,047
     - 37
     - +0.794 / +0.051
   * - Kept on the tracks, offset 0 um
     - 1,570
     - 2,025
     - 48
     - +1.043 / +0.052
   * - Kept on the tracks, single width
     - 383
     - 3,211
     - 40
     - +0.574 / +0.052
   * - Trunk nets rerouted with vias kept in pins from li1 to met3
     - 700
     - 3,066
     - 72
     - Not timed

Keeping the upper layers on the tracks is the only change that puts the trunk's via2 on the chosen
grid, but on the release 1.1 floorplan the global route then ends with about 1,585 tracks of
overflow (V9's first routes in run route-overflow), and detailed routing starts only from none.
Single width alone routes far worse. The release 1.1 layout keeps the double-width rule and the
global route's closer pitch.
