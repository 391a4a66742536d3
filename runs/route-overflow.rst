Global route without overflow
=============================

Release 1.0 went into detailed routing from a global route with 693 tracks of overflow. Two places
held almost all of it (picture ``pictures/congestion-release-1.png``, drawn from the stage's
congestion report by ``scripts/congestion_picture.py``; red marks vertical and blue horizontal
overflow, grey the macros):

* 316 tracks of vertical overflow in one stripe across the tap band at y = 559 to 593 um, every
  gcell column about four tracks short. 589 cells of ulc_polyphase stood in that stripe, nearly
  all of them the gates of the six coefficient ROMs, which share the branch input, and their 72
  coefficient registers. Each coefficient bit drives 28 partial-product gates, which the sum trees
  spread over the whole height of the band.
* 172 tracks of horizontal overflow in the east column's south inner channel, near its east mouth,
  from the south sector's read data, the energy SRAM's write port and the data of the FFT band on
  their way to the crossbar.

Thinning the met4 straps to one in four on the release's clock tree database, with nothing else
changed, took the overflow from 691 to 652 tracks, so the straps were not the cause.

Trials
------

Each trial ran from the floorplan to the global route stage. "Middle" is the middle column's move
east from its area site, in reserved pitches of 4.6 um. Overflow is that of the route after repair,
with the first route's in brackets. Commits are the ones the trial's worktree was at; a trial that
changed a setting on top of a commit says so.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Overflow
     - Where
   * - release 1.0 (3b20ba6)
     - Middle and east columns at their area sites
     - 543 (694)
     - Tap band stripe, east column south inner channel
   * - T1 (c2b4337, no channel fence)
     - Coefficient registers beside their banks, middle +4, east +2, straps every ten reserved
       pitches, clock ports on met4
     - 16 (18)
     - East band vertical (13), the east band then 36.4 um wide
   * - T2 (cfe5f18)
     - T1 with the channel rows fenced for the SRAM interface
     - 34 (25)
     - Middle column channels (18), east band (14)
   * - T3 (035f0ee, east back)
     - T1 with the east column at its area site
     - 0 (0)
     - None
   * - T4 (035f0ee, east back, middle +3)
     - T3 with the middle column at +3
     - 5 (2)
     - East column, stopped by the guard below
   * - T5 (8e2d568)
     - T3 with the nets into SRAM inputs kept from repair
     - 6 (2)
     - East column south channel, at its east mouth
   * - T6 (8e2d568, one-row core margins)
     - T5 with the core margins one row narrower
     - 48 (46)
     - Tap band stripe again (32), east column and band
   * - V1 (8e2d568, middle +5)
     - T5 with the middle column at +5
     - 35 (25)
     - East band vertical at the south inner channel (22), east column south channel (4)
   * - V2 (8e2d568, middle +6)
     - T5 with the middle column at +6
     - 6 (9)
     - East column south channel (6)
   * - V5 (2de6d84)
     - Middle +5, crossbar input registers at the height of the east column's middle macro, SRAM
       interface kept in place
     - 0 (0)
     - None
   * - V6 (2de6d84, middle +6)
     - V5 with the middle column at +6
     - 1 (3)
     - Middle column north channel
   * - V7 (b998682)
     - V5 with the read outputs open to buffering beside their pins
     - 0 (0)
     - None
   * - V8 (db33010)
     - V7 with the review fixes (bank 3 drivers among them)
     - 28 (28)
     - East column south inner channel at its east mouth (26)
   * - V9 (9069850)
     - V8 with the crossbar input registers split between the two inner channels
     - 0 (0)
     - None (``pictures/congestion-v9.png`` is empty)

The trials show three causes, each fixed where it arises:

* The coefficient registers of each tap now stand beside its bank's read port, in the half of the
  tap band next to the bank, so that each ROM is placed with its own tap. With that alone and the
  band 18.4 um wider the stripe was gone (T1, T3, T5). It came back in T6, so the band takes five
  reserved pitches (23.0 um) from the FFT band, which kept no overflow at 303.5 um or at 298.9 um.
* The east band keeps its area width. At 36.4 um it overflowed vertically (T1).
* The crossbar's input data registers stand in the east band beside the two inner channels of the
  east column, the I data by the north one and the Q data by the south one. Left to the placer
  they stood at the south end of the band, and the FFT data took the south channel of 11.9 um (T5,
  V1, V2). Gathered at the height of the middle macro, most took the south inner channel (V8).

Fencing the channel rows for the SRAM interface (T2) only moved the overflow into the middle
column's channels and was dropped. Narrower core margins (T6) gave the outer channels a row of
routing but did not help.

The route that detailed routing starts from must have no overflow. The detailed route stage reads
the global route stage's overflow report and stops otherwise, unless a trial named in ROUTE_TRIAL
asks to go on. It stopped T4::

  ERROR: global route left 5 tracks of overflow; detailed routing starts only from none

T5 was routed on as trial t5-overflow-6. Its detailed route left 81 markers, all at SRAM pin edges
(53 spacing, 28 shorts), none at the six gcells of overflow.

The global route reaches no overflow only once the router lets met3 and met4 wires leave the track
grid at their least pitch, which it does by itself when the tracks cannot carry the wires (its
warning says so in every run since release 1.0). On the tracks alone the first routes of V9 ended
with 1,585 tracks of overflow. The detailed route of every run so far put all of its markers at
SRAM pins, not where the global route had used the closer pitch.

V9 at the global route stage, ss: worst setup -0.03 ns (one FFT twiddle register, before routing
and the route ECO), worst hold +0.10 ns; nets through the east column's mouths at most 73 of 69
met1 tracks and 41 of 34 met3 tracks, which the global route carried without overflow.

After the pin access, the track offset and the route ECO rounds joined V9
--------------------------------------------------------------------------

With the drawn SRAM pin access, the chosen met3 track offset and the route ECO in rounds, V9's
floorplan routed from no overflow to no router marker, and a whole sign-off of that build (commit
6f75415) failed only on six slew pins of the clock hub net that drove the east band's driver from
the FFT band, 662 um away (0.59 to 0.61 ns against 0.5 ns). Each fix of that net moved the global
route by a track or two at the east column's inner channel mouths, which are close to their tracks:

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Change
     - Overflow
     - Slew after the route ECO
   * - 6f75415
     - V9 with the merged flow
     - 0 (0)
     - 6 pins (clock hub net)
   * - 6f75415 with a fourth hub
     - a hub of its own for the east band
     - 1 (0)
     - not routed
   * - b812e68
     - a repeater halfway along the hub's channel to the far driver
     - 1 (1), at the east mouth of the south inner channel, on the repeater's net
     - not routed
   * - 43340d6, 2a42dd1
     - the repeater at the edge of the FFT band, then a whole route again after repair
     - 1 (0), then 2
     - not routed
   * - 069b89c
     - no timing repair on the global routes
     - 0
     - 2 pins, 0.65 to 0.68 ns on the 520 um from that repeater to the driver
   * - 65177d0
     - the repeater halfway again, without the global route's repair
     - 1, on the repeater's double-width net
     - not routed
   * - 4d71a34
     - the repeater's net at the least width
     - 0
     - none

The global route stage no longer repairs timing. Its 265 hold buffers and its moves of cells off
sagging rails came after a first route with no overflow and left one or two tracks at those mouths.
The route ECO repairs setup and hold on the extracted wires instead (run route-eco): on 4d71a34 it
took hold from +0.014 ns to +0.050 ns and kept setup at +0.720 ns, with 94 cells added and 187
nets routed again, and detailed routing and the ECO left no marker.
