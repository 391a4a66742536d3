First whole sign-off
====================

The whole sign-off (both modes, every corner) ran on the first routed layout
(runs/route-first.rst) in 19 minutes, to ``SIGNOFF FAIL``. Function, equivalence, structure,
placement, the grid, power and drop passed. What failed comes from three causes: the channels
that the floorplan leaves between the SRAMs, steps that the flow lacked (hold in shift, antenna
repair after detailed routing) and one fault of the scan stitching.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 121 s
           fail nets: 426 nets break an antenna rule: apb_paddr[7] on met4 at hold17600/A (ratio 586.50, at most 400.00), ...
   FAIL  crossings    4 of 5 items passed, 124 s
           fail synchroniser/u_apb.u_pclk.request*: ... stage 1 of 2 (u_apb.u_clk.u_request_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7, u_apb.u_clk.u_request_sync.stage[1]
   FAIL  electrical   6 of 19 items passed, 148 s
           fail capacitance/func/ss_100C_1v60: 250 pins over; worst u_crossbar/u_sector1/u_sram/u_macro/dout1[2] 506.5 fF (at most 27.56), ...
   FAIL  slack        38 of 42 items passed, 154 s
           fail setup/func/ss_100C_1v60: -0.05361 ns (at least 0), ... 2 of 13257 endpoints miss
           fail hold/shift/ss_100C_1v60: -1.6465 ns (at least 0), u_apb/u_pclk/clk_reset_acknowledge$_DFF_PP0_/Q to u_apb/u_clk/u_clk_reset_acknowledge_sync/stage[0]$_DFF_PP0_/D; 440 of 13255 endpoints miss
   FAIL  clocks       14 of 16 items passed, 339 s
           fail slew/func/tt_025C_1v80: 171.2 ps (at most 150), u_crossbar/u_sector0/store_q[11]$_DFF_P_/CLK; 126 of 6290 pins over
   FAIL  routing      4 of 13 items passed, 510 s
   FAIL  lvs          9 of 10 items passed, 778 s
           fail shorts: 94 shorts: ...
   FAIL  drc          3 of 11 items passed, 1119 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL topsail_ulc (not signed off): 21 passed; failed: crossings, routing, antenna, drc, lvs, slack, clocks, electrical, record

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - -0.054
     - 0.258
   * - func
     - tt_025C_1v80
     - 1.915
     - 0.114
   * - func
     - ff_n40C_1v95
     - 2.432
     - 0.082
   * - shift
     - ss_100C_1v60
     - 14.698
     - -1.647
   * - shift
     - tt_025C_1v80
     - 15.405
     - -1.034
   * - shift
     - ff_n40C_1v95
     - 15.922
     - -0.727

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers
     - 810 (335 shorts)
   * - DRC markers
     - 144 (m2.2 61, m3.2 60, m1.2 12, m4.2 3, m2.7 2, m3.7 2, npc.2 2, ct.1_b 2)
   * - LVS
     - 94 shorts, no open, ports and devices match
   * - Static drop
     - 1.3 mV (0.07 %)
   * - Power at tt
     - 121.7 mW, 64.2 of it the SRAMs' 4 mW each and their Liberty
   * - Clock latency and skew, sign-off's measure
     - 3.247 ns mean at ss, 0.646 ns
   * - Utilisation, cells, taps and macros over the core
     - 85.6 %

Cause and fix
-------------

Hold in shift misses because pclk's tree reaches its registers 2.3 ns before clk's (0.98 against
3.25 ns at ss) and the tester clocks both from one waveform there, while the flow repaired hold
in functional mode only. The clock tree stage now delays pclk at its port to clk's mean
insertion, and both repair stages time the shift mode too. The clock slew aim drops from 0.2 to
0.15 ns at ss for the 150 ps bound at tt. Antennas are repaired once more after the first
detailed route, which is then run again. The scan stitching now also keeps a synchronizer's first
stage from the end of the clk part of the last chain, which feeds the lockup latch.

The router's markers, shorts, DRC and LVS faults, the SRAM output loads and most slew misses
stand where wires crowd into the channels between the SRAMs. These follow from the floorplan, not
from the stages after placement.

The project's own checks, run on the same database, fail on the reserved strips (178 SRAM pins in
use lie on them, and 544 wires and vias, mostly in the gaps that routing opens to reach those
pins) and on the trunk layers (2205 segments off met3 and met4). The clock tree check could not
extract the shorted wires. The scan shift and four-state reset simulations were not run on this
layout.
