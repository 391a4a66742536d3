Clock tree on the sign-off extraction rules
===========================================

The slow corner of sign-off extracts the layout with sky130A's max-RC calibre rules
(rules.openrcx.sky130A.max.calibre). The flow had estimated and extracted its wires with the
platform's setRC.tcl and rcx_patterns.rules, which give far less resistance and capacitance, so
the last whole sign-off (runs/signoff-rework.rst) found 4.323 ns of clk insertion where the
flow's own extraction gave 2.795 ns. The same sign-off failed port_buffers on 47 APB ports.

Wire estimates
--------------

flow/rules.tcl now writes the kit's setRC.tcl from the max calibre tables. Each routing layer
is priced as a wire of least width between the layers below and above it, with a neighbour at
the least spacing on one side and none on the other, at the resistance of the rules' RESOVER
table. The vias take the kit's cut resistances. Signal and clock leaf wires are estimated on met1
and met2, and the trunk on the layers that it is routed on. The final stage extracts with the
same rules and cut resistances.

.. list-table:: Per-layer values, derived
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um)
     - Resistance (ohm/um)
     - Platform's values
   * - met1
     - 0.238
     - 1.665
     - 0.172, 0.893
   * - met2
     - 0.227
     - 1.665
     - 0.136, 0.893
   * - met3
     - 0.276
     - 0.232
     - 0.215, 0.157
   * - met4
     - 0.253
     - 0.232
     - 0.148, 0.157

The values were checked on a routed layout of the same floorplan whose sign-off parasitics
existed. The placement estimate with the derived values came within 4 ps of sign-off:

.. list-table:: clk at ss without derates, one routed layout
   :header-rows: 1

   * - Parasitics
     - Insertion (ns)
     - Skew (ns)
   * - Sign-off's own extraction
     - 3.664
     - 0.646
   * - Flow's extraction, max calibre rules
     - 3.608
     - 0.545
   * - Placement estimate, derived values
     - 3.668
     - 0.415
   * - Placement estimate, platform's values
     - 3.387
     - 0.328

Clock tree
----------

On the new estimates the tree builder took 15 levels and 704 buffers to 4.86 ns, since it joins
its clusters in twos to fours and its latest path ran up the FFT band, back down and across to
the west band. The old tree of 446 buffers read 3.733 ns on the same estimates, on the
placement before the port buffers.

flow/cts.tcl now builds the upper levels itself, all of clkbuf_16 on the trunk rule: a root at
the clk pin, three hubs in the first channel (one in the tap band, two in the FFT band), a
driver for each 1,500 sinks of a band, and a tap for each 250 registers or 320 um of a band. The
34 clock gates get taps of their own on the hubs, a level higher than the register taps, since a
gate and the leaves behind it take about as long as a driver's stage. The builder then grows the
leaves under the taps and behind the gates (two or three levels), and a clkbuf_4 goes in front of
any tap or gate whose registers arrive more than 0.2 ns before the latest, for up to five rounds.
This gave 40 trunk buffers, 89 balancing buffers and 502 from the builder. The SRAM clock pins
stay on the register tree.

After the tree the latest sink is behind a gate in the FFT band::

   clock_root         clkbuf_16   out 0.747 ns  slew 0.455 ns  1,128 um
   clock_hub_fft_1    clkbuf_16   out 1.357     slew 0.307       741 um
   clock_fft_0_gates_0            out 1.747     slew 0.131
   two balancing clkbuf_4         out 2.200
   u_force_on gate    sdlclkp_1   out 2.462
   three builder levels           out 3.319 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - clk insertion and skew, sign-off's parasitics
     - 4.323 ns, 0.352 ns
     - 3.365 ns, 0.353 ns
   * - The same, flow's extraction with max calibre rules
     - 
     - 3.346 ns, 0.465 ns
   * - The same, platform's rcx_patterns.rules
     - 2.795 ns, 0.677 ns
     - 2.075 ns, 0.681 ns
   * - Flow's estimate after the tree (project check)
     - 3.340 ns, 0.165 ns (platform's values)
     - 3.321 ns, 0.257 ns
   * - Worst setup and hold, sign-off, every mode and corner
     - 0.931 ns, 0.054 ns
     - 0.628 ns, 0.024 ns
   * - Worst setup and hold, flow's extraction
     - 
     - 0.464 ns, 0.050 ns
   * - clk tree buffers, trunk nets
     - 446, 172
     - 642, 240
   * - Router markers
     - 89
     - 67
   * - Ports that meet logic with no buffer (sign-off)
     - 47
     - 0
   * - SRAM and channel pins over the limits at ss (sign-off)
     - 89 over 0.5 ns of slew, 251 over capacitance
     - 94 and 255

The Before column holds the last whole sign-off's figures, and the flow's tree figures of the
old flow on the previous placement. The sign-off figures of this run come from a partial
sign-off of slack and electrical checks, whose slow-corner parasitics the project's clock check
then read. It passes there, with the latest sink at u_force_on/value[23] and the earliest at the
clk1 pin of the sector 0 SRAM. The estimate after the tree was 0.044 ns under sign-off, and the
flow's extraction 0.019 ns under it. At global route the estimate read 3.366 ns and 0.299 ns,
worst setup 0.19 ns and hold 0.05 ns. A partial sign-off of the clock checks passed all 16
items, with the worst clock-pin slew at 85.8 ps at tt and the port registers of clk within
0.159 ns of their mean at ss.

Port buffers
------------

The flow had never buffered its ports. Hold repair put a delay cell on every port with a hold
path, which the ports of the input, sector and scan interfaces have, so only the APB ports met
the register file's logic directly. Detailed placement now runs buffer_ports on every signal
port ahead of the first repair (174 inputs and 118 outputs). apb_paddr[1:0] are left without one,
since the RTL reads only apb_paddr[11:2].

Open
----

The 67 router markers lie at the SRAM pins in the channels, as before (met4 spacing 34, met4
shorts 20, met3 shorts 7, met3 spacing 4, met4 NS Metal 2), and 16 nets are over the antenna
ratio. The worst slew at ss grew from 1.887 ns to 3.008 ns, at load_slew2550/A, whose 285 um
net climbs the tap band through its most crowded place (142 % of the tracks near 607, 635 um),
beside the band's clock driver at 602, 617 um and its trunk wires. The pending row of port_buffers now
has nothing under it and is to be removed.

On the platform's extraction rules the balanced tree reads 0.681 ns of skew, because its
balancing buffers were placed by max-RC estimates. Without CHECK_SPEF the project's clock check
still extracts a routed database with those rules. KLayout's DRC and the whole sign-off were not
run on this layout.
