Release 1.1
===========

Release 1.1 is commit df2e3ae. ``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone
of that commit beside the repository, so that the lock check read the locked limits. It built
every stage from synthesis to GDS and ran the whole sign-off and the project's own checks. The
flow is deterministic: the same flow content built in another folder gave the same final DEF byte
for byte.

Sign-off
--------

The verdict is ``SIGNOFF OPEN``: one slew pin over at ss in both modes, listed in signoff/pending.

::

  SIGNOFF OPEN topsail_ulc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer5992/A 0.5171 ns (at most 0.5)
          fail slew/shift/ss_100C_1v60: 1 pins over; worst rebuffer5992/A 0.5171 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Global route overflow
     - 693 tracks
     - none
   * - Router markers, DRC markers
     - 97, 1
     - 0, 0
   * - Antenna nets
     - 6
     - 0
   * - Slew pins at ss
     - 26
     - 1 (0.517 ns)
   * - Capacitance pins at ss
     - 4
     - 0
   * - Worst setup, func ss (ns)
     - +1.114
     - +0.834
   * - Worst hold (ns)
     - +0.048 (ff)
     - +0.018 (shift, ff)
   * - Clock insertion and skew at ss, project's check (ns)
     - 3.231, 0.433
     - 3.161, 0.450
   * - IR drop
     - 0.065%
     - 0.065%
   * - Power at tt
     - 122.5 mW
     - 121.4 mW
   * - Reserved tracks: block shapes, SRAM pins on strips
     - 390, 161
     - 455 (all on the nets of those pins), 161
   * - Clock trunk runs beyond pin access
     - 937
     - 588
   * - Placed cells
     - 39,952
     - 37,880

Worst paths at ss and ff, functional mode (sign-off): setup at ss +0.834 ns, at ff +4.850 ns; hold
at ss +0.246 ns, at ff +0.024 ns. Shift mode: setup at ss +16.602 ns, at ff +18.340 ns; hold at ss
+0.246 ns, at ff +0.018 ns.

Project checks on the same layout: clock tree PASS (insertion 3.161 ns, skew 0.450 ns), padding
PASS (12,580 cells), scan shift PASS (8 chains, 785 x 7 and 784 flops), four-state reset PASS,
reserved tracks FAIL (455 block shapes, 161 SRAM pins) and clock trunk layers FAIL (588 runs),
both listed. ``make signoff`` therefore exits 1.

What changed from release 1.0
-----------------------------

* Floorplan (runs route-overflow): the middle column five reserved pitches east, coefficient
  registers beside their banks, crossbar input registers beside the east column's inner channels,
  met4 straps every ten reserved pitches, clock ports on met4, and no timing repair on the global
  routes. Detailed routing starts only from a global route without overflow.
* SRAM pin access drawn by script (run sram-pin-access), and the SRAM interface cells and the nets
  into SRAM inputs kept from repair.
* The met3 track offset chosen from the trunk masters' pins (run trunk-layers).
* The route ECO in rounds (run route-eco), with a repeater on the clock hub net to the east band's
  driver.

The slew pin
------------

The flow's own extraction reads every pin under 0.5 ns on this layout, and sign-off reads
rebuffer5992/A at 0.517 ns. Repairing in the route ECO to 5% under the limit left two pins over in
sign-off (0.502 and 0.500 ns) and 10% left three (worst 0.538 ns), each time on nets of buffers
that the round itself had added, so the released flow keeps the repair without a margin, which left
the fewest. These two trials ran on the same placement and route as the release, from the route ECO
stage on.

Release run
-----------

``signoff run signoff/topsail_ulc.toml --release`` then ran once on the same checkout and build, with
its own output folder. The release bars allow nothing open, so the pending slew pin fails it::

  SIGNOFF FAIL topsail_ulc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

``make handoff`` on the same checkout built every view and read each back (run handoff, release 1.1
layout).
