Third sign-off, in part
=======================

After the clock tree stage began to buffer every port (runs/signoff-second.rst), the stages from
the tree on ran again, and sign-off ran with ``--only electrical,slack,clocks,antenna,routing,crossings``
in six minutes, and then with ``--only drc,lvs`` in 13 minutes, both to ``SIGNOFF PARTIAL``. Every
port now has its buffer, and setup, hold, the clocks, the crossings and LVS pass. DRC leaves six
markers: npc.2 four times between small cells that repair placed side by side, and m4.1 twice at
one SRAM pin gap (1579.09, 421.58 um). The other checks were not run on this routing.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 60 s
   OPEN  antenna      0 of 1 items passed, 103 s
           fail nets: 7 nets break an antenna rule: ... u_energy/u_energy_sram/_049_ on met3 at u_energy/u_energy_sram/read_data[16]$_DFF_P_/D (ratio 1789.03, at most 400.00) and 4 more
   OPEN  electrical   7 of 19 items passed, 115 s
           fail slew/func/ss_100C_1v60: 117 pins over; worst u_polyphase/g_tap[1].u_bank/u_macro/din0[10] 1.989 ns (at most 0.5), ...
           fail capacitance/func/ss_100C_1v60: 252 pins over; worst u_polyphase/g_tap[4].u_bank/u_macro/dout1[13] 337.6 fF (at most 27.56), ...
   PASS  slack        42 of 42 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 231 s
   OPEN  routing      5 of 10 items passed, 314 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Second
     - Third
   * - Ports without a buffer
     - 37
     - 0
   * - Router markers
     - 84
     - 89
   * - Nets over the antenna ratio
     - 14
     - 7
   * - Pins over the slew limit at ss
     - 109
     - 117
   * - Worst setup and hold, sign-off
     - 0.584, 0.053 ns
     - 0.573, 0.041 ns
   * - DRC markers
     - 6
     - 6
   * - LVS
     - clean
     - clean
   * - clk insertion and skew, the flow's measure
     - 3.295, 0.237 ns
     - 3.307, 0.255 ns

The project's own checks on this database: padding, the scan shift through all eight chains, the
four-state reset check and the clock tree pass; the reserved strips (664 shapes) and the trunk
layers (922 jogs at buffer pins) fail for the causes given in signoff/pending. The clock tree
passes by a hair on sign-off's own parasitics, since the flow builds and measures it with the
platform's extraction rules, which give the wires less capacitance:

.. list-table::
   :header-rows: 1

   * - Parasitics at ss, no derates
     - clk insertion (ns)
     - Skew (ns)
   * - Platform's extraction rules (the flow's report)
     - 3.307
     - 0.255
   * - Sign-off's extraction (parasitics/ss_100C_1v60.spef)
     - 3.493
     - 0.328

Not checked: the tree is 7 ps inside the limit on sign-off's wires, so any change that lengthens
it will miss; the stages estimate wires by the platform's values, not by sign-off's.
