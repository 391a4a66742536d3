Release 1.2
===========

Release 1.2 is commit 5583891. Its layout is that of commit b28ef62, from which
``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean clone beside the repository. That run
wrote the main figures into runs/signoff.csv, and commit 5583891 adds only that file, which is no
input of the flow. A second clean clone, of 5583891, then ran ``make signoff`` without --record, as
a new user would, and gave the verdict below.

Sign-off
--------

::

  SIGNOFF PASS topsail_ulc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That is the line of the --record run on b28ef62, where the record check writes the figures and
compares none. The run on the clean clone of 5583891 compares them:

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  record       17 of 17 items passed

The flow is deterministic: the two clean clones wrote the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slew, capacitance and antenna items, every corner, both modes
     - 1 slew pin at ss (0.517 ns), 0, 0
     - 0, 0, 0
   * - Worst setup, func ss (ns)
     - +0.834
     - +0.496 (u_fft/u_second_twiddle/real_high[24])
   * - Worst hold (ns)
     - +0.018 (shift, ff)
     - +0.015 (shift, ff, u_apb/u_pclk/apb_prdata[20])
   * - Recovery, func ss / tt / ff (ns)
     - +2.514 / +7.227 / +9.141
     - +5.140 / +8.769 / +10.262 (rst_n to the synchronizer's last stage)
   * - Removal, func ss / tt / ff (ns)
     - +1.116 / +0.572 / +0.355
     - +0.951 / +0.510 / +0.330 (pclk reset to u_apb/u_pclk/apb_prdata)
   * - Global route overflow, router markers, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean
     - clean (108,637 instances, 40,344 nets, 298 ports)
   * - Clock insertion and skew at ss, project's check (ns)
     - 3.161, 0.450
     - 3.072, 0.462
   * - IR drop, VDD / VSS
     - 0.065%
     - 0.033% / 0.065%
   * - Power at tt
     - 121.4 mW
     - 121.4 mW
   * - Cell area
     - 436,069 um2
     - 431,813 um2
   * - Reserved tracks: block shapes, SRAM pins on strips
     - 455, 161
     - 458 (all on the nets of those pins), 161
   * - Clock trunk runs beyond pin access (pin-access segments)
     - 588 (3,155)
     - 0 (2,883)
   * - Reset and scan-enable levels, clk reset / pclk reset / scan_en
     - 31 (11 and 20 about the multiplexer) / 2 / 33
     - 8 / 3 / 11

Worst paths (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss
     - +0.496, u_fft/u_second_twiddle/d_digits[21] to real_high[24]
     - +0.320, remote3_q[9] to u_input/port_sample[3][23]
   * - func, ff
     - +4.831, u_crossbar/u_sector0/u_sram/u_macro/dout1[15] to read_data[15]
     - +0.048, apb_pwdata[25] to u_apb/u_pclk/held_data[25]
   * - shift, ss
     - +16.665, u_crossbar/u_sector0/u_sram/u_macro/dout1[15] to read_data[15]
     - +0.320, remote3_q[9] to u_input/port_sample[3][23]
   * - shift, ff
     - +18.321, the same path
     - +0.015, u_apb/u_clk/read_data_hold[20] to u_apb/u_pclk/apb_prdata[20]

Setup at ss fell from +0.834 to +0.496 ns on FFT paths that the reset trees do not touch: the
580 tree cells are legalised among the FFT band's logic, and the later repair then took other
decisions (run reset-trees).

Project checks on the same layout: clock trunk layers PASS (0 runs), clock tree PASS, padding PASS
(12,576 cells), reset trees PASS (8, 3 and 11 levels, 7,685 reset, set and scan-enable pins on
their own trees), scan shift PASS (785 x 7 and 784 flops), four-state reset PASS, and reserved
tracks FAIL (458 block shapes, 161 SRAM pins), listed in signoff/pending. ``make signoff``
therefore exits non-zero although the sign-off passes.

The flow's own figures (build of b28ef62): global route overflow 0, 243 trunk nets routed first
with 0 markers, 0 markers after routing; the route ECO took the pins over a limit on sign-off's
extraction from 34 and one capacitance pin to 2 in the router's round, to 1 by sizing and to 0 by
routing one net again on met3 and met4.

What changed from release 1.1
-----------------------------

* The flow extracts the routed layout as sign-off does, the route ECO judges each round on that
  extraction and routes nets that only it reads over a limit again on met3 and met4 (run
  slew-extraction).
* The trunk's pin access is drawn, the trunk nets are routed first and alone, and the other nets
  around them (run trunk-layers, trunk access).
* The clk reset, the pclk reset and scan_en are built as buffer trees by band, kept from repair, and
  their levels are checked (run reset-trees).
* The hand-off SPEF comes from the same extraction, and the timing models are read back at all
  three corners (run handoff).

Release run
-----------

``signoff run signoff/topsail_ulc.toml --release`` then ran once on the clean clone of 5583891, with
its own output folder::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars found nothing open, since the one open item is a rule that only the project's own
check measures.

``make handoff`` and ``make handoff-cases`` ran in the clean clone of b28ef62, on the same layout,
and every view was read back (run handoff, release 1.2 layout).

Not run or open
---------------

* The reserved-track rule stays open at the SRAM pins, as in release 1.1 (run reserved-tracks).
* The SRAM has a typical view only, so its arcs at ss and ff and its power are estimates.
