SRAM pin access drawn by script
===============================

Release 1.0 reached the SRAM pins on or beside a reserved strip through gaps cut in the strip's
obstruction, sized to the pin. The pins' pitch is below the met4 track pitch, so the router reached
them off its grid inside those gaps, and left 72 markers of its own at them (97 in sign-off's
routing check), with one m4.2 DRC marker where a wire in a gap met a VDD strap.

The global route stage now draws the access of every SRAM pin in use within 0.75 um of a strip's
centre line before routing (``flow/sram_pin_access.tcl``), as fixed wiring of the pin's own net:

* a met4 stub as wide as the pin (0.38 um) from the pin's inner end out past the 1 um halo,
* an M3M4_PR via onto a met3 pad of 0.75 x 0.32 um (the least area, 0.24 um2), centred on a met3
  track,
* pads taken in x order along each edge, each on the nearest track past the halo where it keeps
  its spacing to the other pads, cuts and supply shapes (230 pads landed on the first track, 2 on
  the second and 1 on the third, on the release 1.0 layout),
* the strip's obstruction opened around each drawn met4 shape by exactly the met4 spacing, 0.3 um,
  and the met4 straps cut back where a stub comes within spacing (none on this layout, since the
  straps stand midway between strips).

The values come from the kit's technology LEF: met3 and met4 width 0.3 um, spacing 0.3 um (0.4 um
beside a wire over 3 um wide), area 0.24 um2, via3 cut 0.2 um with 0.2 um spacing, enclosure
0.06/0.09 um below and 0.065 um above. The LEF has no end-of-line rule on met3 or met4. The script
checks everything that it drew against these rules and the power grid's connectivity, and stops
the stage on any fault. Its case runner (``make check-pin-access-cases``, in CI) draws a one-SRAM
case three ways, and the case with stubs 0.40 um wide must stop on the spacing rule::

  FAIL stub_spacing: 7 stubs, 12 faults; stubs and vias keep 0.300 um from another net's met4
    n_din0_9 at (179.310, 19.880) and n_dout0_3 at (179.990, 19.540): 0.280 um, rule 0.300 um
  ERROR: 1 rules failed on the drawn SRAM pin access

Results on the release 1.0 database
-----------------------------------

Each run repeated the global route and detailed route of the release 1.0 build with one change.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers after detailed route / after the route ECO
   * - Release 1.0, gaps in the strips
     - 72 / 72
   * - Stubs 0.30 um wide, drawn as routed wiring
     - 58 / not run (the router moved 218 of 233 stubs onto its grid)
   * - Stubs 0.30 um wide, drawn as fixed wiring
     - 2 / 2 (a pin edge 0.26 um from a strip)
   * - Stubs as wide as the pin, fixed wiring
     - 0 / 0
   * - The same for all 649 SRAM pins in use
     - 0 / 0, with 22 straps cut, 31 stubs dropped and 159 pads left unused

On the last run with strip pins alone, sign-off's routing check had no violation, no open and no
short, DRC had no marker (the m4.2 marker at 748.30, 415.77 um was gone), and LVS passed. Setup
and hold were +1.040 and +0.050 ns. Drawing every pin gained nothing, so only the pins on or beside
a strip are drawn.

Known effects
-------------

* The global route's incremental reroute after repair deletes the wiring of the nets that repair
  touched. On the release 1.0 database five stubs were lost so, and the router reached those pins
  by itself without a marker.
* The global router leaves nets that already have wiring without guides, so the global route
  stage's timing repair sees no wire parasitics on about 195 nets into SRAM pins. The final
  extraction has them.
* Where the router joins a stub on met4, the pad below it is left unused. A wiring check of the
  final database finds 38 such dead ends (34 pads, 4 via ends), and no open.
* The route ECO destroys the whole wiring of a net that it changes, stub included. The nets into
  SRAM inputs are kept from repair, so this touches only read outputs.
* The reserved-track check still counts the stubs: on the release 1.0 database 465 block shapes
  outside the outlines (313 wires, 152 vias, all on the nets of SRAM pins) against 390, and the same
  161 SRAM pins inside them.
