The last slew pin and the two extractions
=========================================

On the layout of release 1.1 (commit df2e3ae, built again from a clean checkout), sign-off found one
pin over the 0.5 ns maximum transition at ss in both modes: ``rebuffer5992/A`` at 0.517 ns. It is an
inv_1, one of two loads of ``net5982``, which a clkinv_16 that the router's repair added drives. The
flow's own report read the same pin at 0.492 ns.

Cause
-----

The flow extracted its wires with the router's own extractor, and sign-off extracts with
OpenROAD's, both with the max-RC calibre rules and the kit's cut resistances. With sign-off's SPEF
read into the router's timer, the pin read 0.5174 ns, as in sign-off's report, so the two timers
agree and the difference is the extraction alone. ``scripts/compare_extraction.py`` compares the
two SPEF files of one layout net by net. The two extractors cut a net into different nodes (47 and
41 on ``net5982``), so it compares per net the grounded and coupling capacitance, the resistance,
the capacitance at each pin's node and the Elmore delay to each load.

.. list-table:: Sign-off's extraction over the router's, layout of release 1.1 at ss
   :header-rows: 1

   * - Figure
     - Sum over 41,461 nets
     - Nets of 10 fF and more (9,398), least to most
     - ``net5982``
   * - Total capacitance
     - 0.933
     - 0.718 to 1.325 (median 0.943)
     - 1.034 (270.6 to 279.7 fF)
   * - Grounded capacitance
     - 0.790
     -
     - 0.883
   * - Coupling capacitance
     - 1.163
     -
     - 1.192
   * - Resistance
     - 1.031
     - 0.826 to 1.547 (median 1.029)
     - 1.025 (1,844 to 1,889 ohm)
   * - Elmore delay to a load over 1 ps
     -
     - 0.784 to 1.945 (median 1.001)
     - 1.065 to ``rebuffer5992/A`` (225 to 240 ps)

Sign-off counts more of a wire's capacitance as coupling to its neighbours and less as grounded, so
a net among dense neighbours reads slower there, although the sum over the block is 7 % lower. On
input pins over 0.4 ns in the router's timer, sign-off's slew was 0.92 to 1.13 times the router's
(66 pins, ``rebuffer15812/A`` at 0.443 against 0.500 ns the highest). None of the router's
extraction settings, nor its five engine versions, moved the pin from 0.4919 ns (tools/README.rst).
A margin on the router's extraction would have had to be 12 % (0.44 ns), and the margins of 5 % and
10 % tried on release 1.1 each left new pins over the limit.

Fix
---

The flow now extracts the routed layout with OpenROAD's extractor, as sign-off does: every round of
the route ECO is measured on that extraction, the final stage reports on it with each corner's own
rules, and the hand-off SPEF comes from it (flow/extraction.tcl). The router's repair still runs
first and sees its own extraction. Three pins were then left, all on data nets from the FFT band to
the crossbar's input registers that cross the east column in the channel between its south and
middle SRAMs.

.. list-table:: The three nets after the router's round (build of commit b9b4569's flow)
   :header-rows: 1

   * - Net
     - Driver
     - Far load
     - Slew (ns)
     - Wire (um), met1 / met2 / met3 / met4
   * - net5982
     - rebuffer5990, clkinv_16 at (1487, 529)
     - rebuffer5992/A, inv_1 at (1971, 434)
     - 0.517
     - 320 / 515 / 325 / 287
   * - net5981
     - rebuffer5989, clkbuf_16 at (1489, 502)
     - load_slew18491/A at (2024, 652)
     - 0.51
     - 525 / 348 / 176 / 289
   * - net726
     - load_slew734, clkbuf_16 at (2000, 358)
     - rebuffer15812/A at (1601, 418)
     - 0.50
     - 164 / 554 / 527 / 250

Each wire runs about 2.5 times the distance, mostly on met1 and met2, so the wire sets the slew and
the drivers are already the largest. Three kinds of round were tried on that database, each judged
on OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over after it
     - What happened
   * - repair_design on sign-off's parasitics, changed nets routed again
     - 6, then 5 without the global router's antenna pass
     - It put each buffer in the channel but sized the drivers down (clkinv_16 to inv_8,
       clkbuf_16 to buf_2) on its estimate of the shortened net; the routed stubs then read up to
       1.08 ns. The antenna pass after the incremental global route had put jumpers on 201 nets.
   * - A buf_8 repeater halfway to the far loads, drivers kept
     - 4
     - The channel rows hold the SRAM interface and have no free site, so legalisation moved the
       repeaters up to 295 um, to x = 1,883 to 1,899 um, and one then drove 300 um back west
       (0.93 ns).
   * - The three nets routed again on met3 and met4 alone
     - 0
     - 727, 960 and 546 um of wire, almost all on met3 and met4; slews 0.221, 0.335 and 0.263 ns;
       0 router markers; slack unchanged

The route ECO's rounds are now: the router's repair while it lowers the misses, then rounds that
route the remaining nets again on met3 and met4, then one round that only sizes drivers. A round
that does not lower the count is taken back. None of these makes a new net after the router's own
round.

Result
------

.. list-table:: Route ECO report (reports/route_eco.rpt), build of commit b9b4569
   :header-rows: 1

   * - Round
     - Kind
     - Slew pins
     - Setup func / shift (ns)
     - Hold func / shift (ns)
     - Changes
   * - 0
     - start
     - 42
     - +0.833 / +16.602
     - +0.030 / +0.030
     -
   * - 1
     - router
     - 3
     - +0.833 / +16.603
     - +0.046 / +0.046
     - 20 sized, 98 added, 3 diodes, 201 nets
   * - 2
     - router
     - 3, taken back
     -
     -
     - nothing routed
   * - 3
     - layers
     - 0
     - +0.833 / +16.606
     - +0.046 / +0.046
     - 3 nets routed again

``signoff run --only electrical,slack`` on that layout: no pin over a slew or capacitance limit at
any corner in either mode; electrical failed only because the pending row for the slew pin then
matched nothing, and the row was removed. The whole sign-off of the release is in run release-1-2.

.. list-table:: Worst paths on that layout (sign-off slack check)
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss
     - +0.834, u_polyphase/u_sum_q/final_stored[41] to upper[15]
     - +0.246, remote3_q[10] to u_input/port_sample[3][24]
   * - func, ff
     - +4.851, u_crossbar/u_sector0/u_sram/u_macro/dout1[17] to read_data[17]
     - +0.025, remote0_i[1] to u_input/port_sample[0][1]
   * - shift, ss
     - +16.603, the same SRAM read path
     - +0.246, remote3_q[10] to u_input/port_sample[3][24]
   * - shift, ff
     - +18.341, the same SRAM read path
     - +0.018, u_apb/u_clk/acknowledge to u_apb/u_pclk/u_acknowledge_sync/stage[0]

These are within 1 ps of the figures of release 1.1, since after the router's round, the same as
in release 1.1, the change routed only the three nets again.

Not checked: the route ECO reads the max-RC extraction for both of its corners, so its hold figures
at ff are slightly optimistic; the final stage and sign-off read each corner's own.
