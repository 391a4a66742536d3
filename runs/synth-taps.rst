First synthesis and the choice of TAPS
======================================

The RTL at commit 42a8427 was synthesized by the project's synthesis script at the slow corner
(ss_100C_1v60) against constraints/func.sdc, once for each accepted value of TAPS. Counts are
standard cells of the synthesized netlist, macros excluded, per unit. Area is the standard-cell
area before the scan swap.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan at six taps
     - TAPS = 5
     - TAPS = 6
     - TAPS = 7
   * - ulc_input
     - 900
     - 704
     - 694
     - 698
   * - ulc_polyphase
     - 14,400
     - 6,505
     - 7,811
     - 8,947
   * - ulc_fft64
     - 11,000
     - 10,692
     - 10,728
     - 10,743
   * - ulc_energy
     - 2,600
     - 2,004
     - 2,008
     - 2,045
   * - ulc_crossbar
     - 2,800
     - 1,985
     - 1,997
     - 1,938
   * - ulc_apb
     - 4,000
     - 2,169
     - 2,147
     - 2,178
   * - wrappers and top
     - 300
     - 393
     - 402
     - 431
   * - Total
     - 36,000
     - 24,452
     - 25,787
     - 26,980
   * - Standard-cell area (um2)
     -
     - 278,572
     - 291,762
     - 304,230
   * - SRAMs
     - 9
     - 8
     - 9
     - 10

A tap costs about 1,270 cells here, against the plan's 2,400, because the polyphase sum is formed
in carry-save form and the coefficient ROMs reduce to small logic. No value of TAPS brings the
count near 38,000, and the nearest, TAPS = 7, would add a tenth SRAM.

TAPS stays at 6. The requirements name nine SRAMs for the block, and a tenth macro does not fit
the outline that 45% utilization gives. At TAPS = 7 the scan netlist would be about 350,000 um2,
so the core is about 2,100 x 1,312 um with 1.98 mm2 of macros and halos. A column holds at most
three macros (1,217 um with 4 um halos), so ten macros need a fourth column, which leaves about
150 um of width for all logic bands, or a density near 180%. No logic is added to reach the count,
since every cell must serve the function.

Not checked: the counts come from one synthesis each and were not placed at TAPS = 5 or 7.
