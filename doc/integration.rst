Topsail-ULC integration notes
=============================

Topsail-ULC is delivered as one flat hard block for the chip's uplink, one copy per band. This note
lists what the chip needs to place, connect and time it. The specification (doc/plan.rst) and the
interface description (doc/interface.rst) give its function, ports and registers.

Views
-----

``make handoff`` builds every view from the repository, and ``make signoff`` rebuilds the layout and
runs the sign-off on it.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/flow
   * - Layout
     - final.gds, with the kit's cells and the SRAM macros merged in
   * - Abstract
     - handoff/topsail_ulc.lef
   * - Timing models, one session per corner
     - handoff/topsail_ulc_ss_100C_1v60.lib, _tt_025C_1v80.lib, _ff_n40C_1v95.lib
   * - Netlist
     - final.v (scan stitched, fill and taps left out)
   * - Parasitics
     - final.spef
   * - Constraints
     - handoff/topsail_ulc.sdc, and constraints/func.sdc and shift.sdc as written
   * - Rule script
     - flow/rules.tcl, which applies the manufacturability rules to a run-time copy of the kit

Pins and edges
--------------

Remote ports lie on the west edge from north to south: remote_sync, then remote 0 to remote 3.
Sector ports lie on the east edge, sector 0 north of sector 1. The APB, the clocks, the resets,
test_mode and the scan ports lie on the south edge, with clk at its middle. Every pin is on met2
(south) or met3 (west and east), and no block wire is above met4 apart from the grid.

Every input is captured in a flip-flop next to its pin, and every output is driven from one. The
port budgets are the specification's: remote inputs arrive 5.9 ns after the clock edge, sector
outputs must be valid 6.5 ns before it, and the APB's inputs and outputs have 8 ns each, counted
from the mean arrival of the block's own clock at its registers.

Clocks, resets and sync
-----------------------

clk is the 76.8 MHz word clock of the fronthaul links and pclk the 50 MHz APB clock, asynchronous
to it. The block's clock tree starts at the clk and pclk pins, so the chip balances its own tree to
those pins and reads the block's insertion delay from the timing models. rst_n and presetn are
asynchronous and active low, each synchronized inside the block.

remote_sync must be high in the first cycle of a round (every 256 clk cycles, in the fronthaul's
frame timing) at least once after each rst_n release. The block does not start without it.
Pulsing it every round is allowed, since later pulses are ignored.

Test
----

test_mode is 1 in every test mode and 0 in functional use. In shift mode (test_mode and scan_en
high) the tester drives clk and pclk with one 25 MHz waveform, and eight chains run from scan_in to
scan_out. The pclk registers form the tail of one chain behind a lockup latch.

Power and reserved tracks
-------------------------

The block's supplies are VDD and VSS on met4 straps and met5 straps, which the chip's grid meets on
met5. Its static drop stays under 3% per rail with 4 mW for each SRAM, counted from its own met5
straps, so the chip's grid above must hold its own share of the chip's budget.

One met4 track in five, evenly spaced over the whole block, is kept for the chip's routes between
slices. No wire, via, strap or fill of the block overlaps a strip of 0.45 um each side of such a
track's centre line, so a chip wire on it keeps the minimum spacing. The SRAMs' own met4 blocks
most of these tracks over the three macro columns, and some SRAM pins in use fall on a strip (the
signoff/pending list gives the count). The reserved-track check on the routed database
(``make check-reserved-tracks``) prints the tracks that stay clear from edge to edge. On the trial
placement these were the 130 tracks between x = 0.46 and 55.66 um, 538.66 and 681.26 um, 1164.26
and 1435.66 um, and 1918.66 and 2029.06 um, that is, over the logic bands.
