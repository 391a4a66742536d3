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

Drawn pin access, trunk routed first
------------------------------------

The 588 runs of the release 1.1 layout were almost all a via2 and a short met2 wire from a trunk
buffer's pin to a met3 wire beside it, off the track over the pin. The router finds its way into
a pin while it routes, and in a full layout it takes the nearest free met3 track and steps down to
met2 to reach the pin. The three attempts above each left that way to the router, and none came
near zero.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Best figure
     - Cause
   * - 1. Met3 track offset chosen over the trunk masters' pins
     - Layout unchanged (0.34 um was already the best offset)
     - The runs do not come from the phase of the tracks
   * - 2. Trunk at single width
     - 545 runs, with 1,140 router markers and setup -1.515 ns
     - The router still takes the nearest free track, and the tree routes far worse
   * - 3. Upper layers kept on the tracks
     - 383 runs (with single width)
     - About 1,585 tracks of global route overflow on the release 1.1 floorplan
   * - 4. Pin access drawn, trunk routed first
     - 0 runs
     - See below

Attempt 4 draws the way in (``flow/trunk_pin_access.tcl``). Once the global route is in, every pin
of a trunk buffer or clock gate gets a stack of the kit's default vias from the li1 pin up to a
met3 pad of 0.73 x 0.33 um (the least area), centred on the met3 track over the pin, as fixed wiring
of its trunk net. The place of a stack is found once for each master, pin and orientation: the
widest margin with the contact inside the pin and every met1 and met2 pad inside the pin widened by
0.10 um, then the smallest pads. Pins with the fewest tracks take theirs first, a pad reaches away
from another net's pad that stands too close, and a pad of the same net within spacing is joined to
it. On the clock tree of release 1.1 all 938 pins of trunk buffers and clock gates on the 239
trunk nets got a stack, and the 14 pins of the pclk delay cells were left to the router::

  clkbuf_16 A L1M1_PR+M1M2_PR+M2M3_PR, pad centred                478
  clkbuf_4 X L1M1_PR+M1M2_PR+M2M3_PR, pad east                     17
  sdlclkp_1 CLK L1M1_PR+M1M2_PR+M2M3_PR_R lifted 0.020 um, pad centred      3

The clock gates' CLK pin ends 0.065 um below the track, less than the half-width of a contact
(0.085 um), so the contact and via1 of its 7 stacks stand 0.02 um off the track and join a rotated
via2 on met2. The stacks are drawn after the global route, because the global router gives no
guides to a net that already has wiring: drawn before it, 232 of the 239 trunk nets got no guides,
and no tracks were set aside for them in the global route of the other nets. The drawing checks
its shapes (track, pin, spacing, enclosure, area) and stops the stage on a fault. Its cases
(``tests/cases/trunk_access``) run in CI with the SRAM pin access cases, and three must fail, for
example::

  FAIL spacing: 10 stacks, 1 faults; stacks and pads keep the kit's spacing to every other shape
    clock_root met3 at (26.000, 3.740) and supply VDD at (26.000, 3.740): 0.000 um, rule 0.300 um

The detailed route stage then routes the trunk nets alone on met3 and met4, with every other net
set aside as special, and routes the other nets with the trunk's wiring held as special wiring,
since the router moves routed wires to make way. The trunk's wiring is put back at the end, and
the markers are counted on the whole layout. Routed alone, the clk and pclk port nets first took
the met3 track at the south edge, and at double width came within 0.04 um of it, so the trunk keeps
off a band one spacing wide along the die's edges during its own route.

The table compares the build of d938750 (release 1.1, sign-off figures from run release-1-1) with
run trunk-access, the flow of da1896b built from the kit to GDS (``make final PNR_THREADS=4``),
with sign-off's drc and slack checks and the project's checks on its layout. The stages up to the
global route gave the same reports as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - d938750 (release-1-1)
     - da1896b (trunk-access)
   * - Global route overflow
     - 0
     - 0
   * - Nets through the channel mouths, highest share of a layer's tracks
     - 150% (met3 24 of 16, middle column, north channel, west mouth)
     - Same report, line for line
   * - Trunk runs (M2M3_PR, met2, met1, M1M2_PR and M1M2_PR_M)
     - 588 (217, 264, 64, 43)
     - 0
   * - Pin access (met1 and met2 pads, vias)
     - 3,155 (746, 2,409)
     - 2,800 (7, 2,793)
   * - Router markers: trunk route, whole layout, after the route ECO
     - Not routed apart, 0, 0
     - 0, 0, 0
   * - DRC markers (sign-off drc)
     - 0
     - 0
   * - Worst setup, func / shift (route ECO report, last round)
     - +0.720 / +16.639 ns
     - +0.709 / +16.584 ns
   * - Worst hold, func / shift (route ECO report, last round)
     - +0.050 / +0.050 ns
     - +0.050 / +0.050 ns
   * - Worst setup at ss, func / shift (sign-off slack)
     - +0.834 / +16.602 ns
     - +0.826 / +16.547 ns
   * - Worst hold at ff, func / shift (sign-off slack)
     - +0.024 / +0.018 ns
     - +0.025 / +0.025 ns
   * - Clock insertion and skew at ss (clock tree check)
     - 3.161 / 0.450 ns
     - 3.104 / 0.432 ns

The trunk-layer check on the final database of trunk-access::

  INFO pin_access: 2800 segments within the pins of 733 trunk buffers and clock gates, widened by 0.10 um: 7 met1 and met2 pads, 2793 vias
  PASS trunk_runs: 0 segments off met3 and met4 beyond pin access (among 5410 wires and 4757 vias)

The route ECO then added 155 cells and routed 322 nets again (94 and 187 before), since the worst
hold in the shift mode was -0.091 ns after detailed routing (+0.014 ns before), and the check found
no run after it. The detailed route stage took 534 s against 139 s, 55 s for the trunk and 479 s
for the other nets, whose last markers stayed around (627, 466) um, in the area that the global
route reports as its tightest, for several starts before they ended with none. The router
reports 23 faults on fixed wire, which it does not count as markers, against 20 before. A wiring
check of the detailed route's database finds them all dead ends at drawn SRAM pads, and none on a
trunk net, so every drawn stack is joined. The
reserved-track check counts 456 block shapes against 455, all still on the nets of SRAM pins.
Sign-off's routing check passed too (6 of 6 items, no open and no short), and its drc check leaves
the SRAM's insides and density unchecked, as its notes say. Neither LVS, antennas, electrical
limits nor a whole sign-off were run on this layout.
