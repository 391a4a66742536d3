Reserved tracks at the SRAM pins
================================

The reserved-track check counts two figures: block shapes on the strips outside the macro
outlines, and SRAM pins in use on a strip with the wires and vias that reach them inside the
outlines. Under the spacing keep-out in force (half-width 0.45 um about each centre line) both must
be 0. Three attempts were made at the cause, each measured by the check on a routed database.

The abstract
------------

The macro's own met4 covers its north and south edges with pins and edge obstructions, and an
obstruction spans x = 107.74 to 396.5 um of its 479.78 um over the full height. Every reserved
track across a macro column meets that met4, so the chip's routes between slices can use only the
tracks over the bands (131 of 443 on the layout of 546b575, run handoff). Along each pin edge the
met4 pins stand at a pitch that is not a multiple of the reserved pitch of 4.60 um, so at any x
some pins in use meet a strip. clk0 and wmask0[1] stand 0.04 um apart on the reserved grid, and
every x that clears both leaves one supply with every met4 shape on a strip.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layout
     - SRAM pins on strips (clock, write mask, address, data in, data out, supply)
     - Block shapes outside the outlines
     - Router markers
   * - a. Each macro's x and mirroring chosen against the grid, bit maps not yet used
     - The layout kept from the build of the last whole sign-off before this work
     - 178 (9, 9, 0, 81, 70, 9)
     - 351 (215 wires, 136 vias)
     - 90 (run signoff-calibre)
   * - b. Bit maps that leave spare the bits whose pins meet a strip, first version
     - 2d25681, run sram-interface-1
     - 161 (9, 9, 0, 81, 53, 9)
     - 371 (239 wires, 132 vias)
     - 97
   * - c. Pins on strips reached only by a via on the pin inside the outline
     - The routed database of 2d25681 with the strips closed outside the pin shapes, those 233 nets
       routed again (flow/trial_pin_vias.tcl)
     - 161 (9, 9, 0, 81, 53, 9)
     - 299 (183 wires, 116 vias)
     - 401 (290 met4 shorts)

Attempt a is the floorplan's own choice of site (x = 52.03 um MY, 682.23 um R180 and 1,496.51 um MY
for the three columns), which keeps both supplies and no address pin on strips. Its figures come
from the new check on the database kept from the build of the last whole sign-off before this work.

Attempt b frees only the spare bits' read pins, because a spare din0 is tied low and stays in use
(17 of 70 data outputs came off the strips). Maps chosen by the read pins alone (commit 23dc647)
would leave 13 data pins of a tap bank and 9 of the energy bank on strips instead of 15 and 10, but
their build routed with 1,110 tracks of global route overflow and six shorts, and the release keeps
the first maps.

Attempt c closed every strip outside the pin shapes themselves, so that the router had to drop
from each pin to met3 inside the outline. The macro's met3 obstruction starts 0.62 um inside its
edge, and the 1.06 um pin leaves no room for a via with its met3 landing at the spacing of that
obstruction. The router then shorted its wires to the strip's obstruction at 290 places and left
the same pins in use, so the attempt was not carried into the flow.

Cause
-----

An SRAM pin in use cannot be left, and a pin on a strip can only be reached through the strip. The
18 control pins (clk0 and wmask0[1] of every macro) and the data inputs that the maps cannot free
stay on strips with this macro at any usable site. The block shapes outside the outlines are the
wires of those same nets where they leave the pins along the strip (348 of 371 in attempt b), so
the two figures fall together only with the pins.
