Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. The plan was
then fixed as the table says. Findings 1 to 24 come from that review, and findings 25 to 28 from a
second reading of the plan and the requirements, in which nothing was run. Each row names the
testbench run (``+test=NAME``), model test or layout run that covers it.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - All remotes valid in phase 0 of every slot: remote 3's sample of slot s + 1 overwrites its
       sample of slot s in a single holding register before the phase-3 frame-buffer write
     - Serious
     - A capture register with a taken flag and a holding register per remote, copied at the slot
       boundary (w = 4)
     - Bench runs ``phases`` (every remote in each of the four phases, and staggered) and
       ``workload``, checked every round
   * - OFF 1,000, ON 4,000, steady P = 2,500 after reset: the gate keeps the SRAM's random or
       pre-reset bit while E stays in the band
     - Serious
     - The detector starts in round TAPS - 1 with the gate from the on test alone, and every gate is
       off before it
     - Bench run ``clk_reset`` (carrier in the band), model test of the first detector round, gate
       simulation from random starts (sign-off gatesim)
   * - rst_n alone in mid-write leaves the pclk request toggled and the clk half replays it; presetn
       alone with both toggles at 1 invents a request
     - Serious
     - Either reset clears both halves, synchronously in the other domain by a held reset request;
       the clk-in-reset status stays asserted until the clk half is idle; a transfer in flight at a
       reset has no effect, except that a write already in the clk domain at presetn completes
       whole
     - Bench runs ``clk_reset`` and ``apb_reset`` (toggles at 0 and at 1, write and read)
   * - Shifted contributions +20,000, +20,000, -30,000, 0: the saturated sum is 2,767 against a true
       10,000, the peak rule lowers the exponent and the loop settles at its floor
     - Serious
     - The exponent rises by one after any round with a saturation in that sector
     - Model test of the exponent rule, bench run ``saturation`` with the saturation counters checked
   * - 24,000 + j24,000 times W64^8: the pre-add reaches 48,000 and the product wraps to -31,595;
       -j applied to a saturated -32,768 wraps too
     - Serious
     - Pre-adders of 17 bits, c + d in the ROM, saturating product sums, -j folded into the type-two
       butterfly
     - Model tests of the FFT at its extremes, bench run ``fft`` (full-scale tones and impulses)
   * - The unit table sums to 36,000 at six taps, so the sizing rule picks seven taps and a tenth
       SRAM that the floorplan cannot take
     - Serious
     - Not adopted as proposed (fixing six taps), because the taps are the sizing parameter. TAPS is
       settled from the first synthesis, and the floorplan is redrawn before the flow goes past
       placement. The first synthesis gave 24,452, 25,787 and 26,980 cells at five, six and seven
       taps. TAPS stays at 6, because the requirements name nine SRAMs and a tenth does not fit the
       outline
     - The first synthesis' cell table per unit (runs/synth-taps.rst)
   * - The FFT band holds about 255,000 um2 of cells in 405,000 um2 (63% before padding)
     - Serious
     - Band widths sized from their units' area with padding to about 50% after placement, and the
       arrangement changed above 60%. The APB target first stood in the east band and was later
       moved back beside ulc_energy (see the second table)
     - Placed density of each band on the first placed database, in runs/
   * - Each macro has pins on its north and south edges, so a column needs four channels in the
       152 um that three macros leave in a 1,345 um core
     - Serious
     - Four channels of at least about 40 um with soft blockages
     - Global-route overflow at the channel mouths on the placed database
   * - With reserved tracks 4.6 um apart, 3 to 6 of a macro's 76 met4 signal pins meet a reserved
       track at every offset
     - Serious
     - Each macro's x and mirroring chosen by script against the reserved grid, spare bits of the tap
       banks left unused, and any pin still on a track counted as a violation
     - The reserved-track check on the routed database, naming pins
   * - From the middle of the south edge to the north-west corner is about 2,450 um, giving 3.5 to
       4.4 ns of insertion at ss with a stock tree
     - Serious
     - Upper levels built by script along the channels with clkbuf_16 on a double-width rule, clock
       gates only at the last level
     - Trial clock tree on the placed database, insertion and skew at ss
   * - Bank 1 is first written at step 2 of round 0, so a written-since-reset flag admits stale words
     - Minor
     - Bank k reads as zero while the processing-round count is below k
     - Bench run ``clk_reset``, compared from the first round after the reset
   * - "The same address" from bank 0 to bank 1 meant the rotated one
     - Minor
     - Bank k + 1 is written at j for every k
     - Bench runs ``workload`` and ``vectors``
   * - The sector's exponent register already holds round n + 1 while round n is read out
     - Minor
     - The exponent is latched when the readout starts
     - Bench run ``routing`` (exponent steps checked on sector<k>_exponent)
   * - The input round boundary falls inside the remote-3 pass, so a ROUTING write can split a round
     - Minor
     - ROUTING and EXPONENT_CONTROL take effect at the accumulator's own round boundary
     - Bench run ``routing`` (writes at random cycles, every output round matching one setting)
   * - I = Q = -32,768 gives P = 2^31, with no room for the gate bit
     - Minor
     - P scaled with saturation to 16 bits, thresholds on the same scale
     - Bench run ``thresholds`` (full-scale input)
   * - LEAK 4 and steady P = 100 stop E at 85, so an ON of 90 is never reached
     - Minor
     - The accumulator keeps LEAK fraction bits
     - Model test of the dead band, bench run ``thresholds``
   * - OFF above ON, and thresholds written in two registers
     - Minor
     - The on test wins, and both thresholds of a remote are one register
     - Bench run ``thresholds``
   * - A channel forced on in the band would stay on after the force is cleared
     - Minor
     - The masks act after the SRAM
     - Bench run ``masks``, model test of masks after the state
   * - The first readout after reset reads a half never written
     - Minor
     - Its valid stays low
     - Bench run ``clk_reset``, the four-state simulation after reset
   * - Channel 7 is read out 15 cycles after remote 3's read of it
     - Minor
     - Read-to-write depth of the accumulator at most 14 cycles, outside the closure budget
     - Bench run ``workload`` (fails if the depth is exceeded)
   * - An access in the first pclk cycle after presetn
     - Minor
     - The target takes it normally
     - Bench run ``apb_reset``
   * - Equation (1) of "Design of FFT Processor for OFDM" gives bc - ad for the imaginary part
     - Minor
     - The model uses ad + bc, as equation (2) does
     - Model tests of the FFT against a floating-point transform
   * - No orientation makes all of an east-column macro's pins face its logic
     - Minor
     - Those address and select nets route through the column's channels
     - Global route of the placed database
   * - The timer's skew includes about 0.3 ns of derate on unshared paths
     - Minor
     - Skew is the spread of arrivals without derates, measured by the project's script
     - Trial clock tree on the placed database

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Contributions of +24,000, +24,000, -24,000 and -24,000 to one channel: the partial sum clamps
       at exponent 0, the final sum is -15,233, the next round at exponent 1 is right but small, so
       the exponent alternates and every second round is wrong
     - Serious
     - The peak is taken over every value written to the accumulator, partial sums included, and the
       exponent still rises after a saturation. The rule was in the specification before the RTL,
       so the design never had the fault
     - Model test of the exponent rule (the exponent settles at 2 and the sums are right), bench run
       ``saturation``
   * - Remote r valid in cycles 4m + r: if the reset ends one cycle later, remote 1 starts the
       counters and remote 0's next sample joins the slot of the others' current ones, so the
       remotes' relative delay moves by 52 ns with each reset
     - Serious
     - A west port remote_sync, the head-end's round timing, starts the counters instead of the
       first valid (a change of the plan's ports, reviewed in the next table)
     - Model test of the reset phase (eight reset phases, one alignment), bench run ``phases``
   * - presetn falls while the clk half raises its write strobe: an asynchronous clear in clk could
       leave a register half written or pulse its clock gate
     - Serious
     - The other domain's half is cleared synchronously by a reset request held until that domain
       acknowledges it. A write in flight at presetn takes effect completely or not at all
     - Bench run ``apb_reset``, the four-state reset simulation
   * - A shape 0.16 um from a reserved track's centre line passes a keep-out of half the wire width,
       and leaves a chip wire on that track 0.01 um from it against a spacing of 0.30 um
     - Serious
     - The keep-out is widened by the minimum met4 spacing on each side (0.45 um), for straps,
       routing blockages, fill and the rule check. The strip still leaves the neighbouring tracks
       of the 0.92 um pitch free. SRAM pins in use that meet a strip stay listed as misses
     - The reserved-track check on the routed database, under both keep-outs

The round sync is a change of the plan's ports. It was worked through as the plan was:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Case
     - Severity
     - Outcome
     - Covered by
   * - remote_sync never rises after a reset
     - Minor
     - The block stays idle with STATUS bit 0 low and no sector output, which software can see
     - Bench run ``clk_reset``
   * - remote_sync pulses again in a cycle that is not a round start
     - Minor
     - Ignored, since the counters run freely once started
     - Bench run ``phases``
   * - Input timing of the new pin
     - Minor
     - remote_sync is a remote port with the same 5.9 ns budget and a flop at the pin
     - Placed timing and the early sign-off run

Findings of the first layout
----------------------------

The first routed layout (runs/route-first.rst) changed the plan's floorplan once more.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The register file in the east band drives 643 mask and threshold nets into ulc_energy in the
       FFT band, across the east column, whose four channels of 10 to 20 um hold far fewer tracks
     - Serious
     - ulc_apb moved into the FFT band beside ulc_energy, with the APB pins under it, and every unit
       fenced to its band in global placement. The FFT band then places at 57%, under the 60% bound
     - Crossing counts and global route before and after (runs/floorplan-rework.rst), the placed
       check (APB pins under the register file's band)

Findings of the SRAM interface review
-------------------------------------

The change to the sizes inside the fixed die, the SRAM interface in the channel rows and the bit maps
of the tap and energy banks was reviewed from the specification as changed and the macro's abstract,
without the RTL or the flow. The cases were worked by hand from the figures that the specification
gives, with pin positions taken from the abstract at the sites of the bit-map table and the kit's
usual horizontal track pitches (met1 0.34 um, met3 0.68 um). The specification sets no limit at the
channel mouths, so 70% of the tracks was used as a working limit. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - Each column turns one read edge to an outer channel: bank 2 and sector 0 to the north channel
       (10.96 um) and bank 5 to the south channel of the middle column (11.86 um). With two rows
       and the halo, the north channel keeps about 16 met1 and 16 met3 tracks and the middle
       column's south channel about 36 in all. Their mouths must carry 28 or 32 read words,
       addr1[0], the clock nets of clk1 and of the flops, a scan segment and scan_en, 34 to 38 nets
       before any net that crosses the column
     - Serious
     - Measured rather than sized by hand. Rows stand only beside the pin edges, two at a read edge
       and one at a write edge, and every run reports the nets at each of the 24 mouths against
       their tracks. The overflow that was left sat in the east column's first inner channel and in
       the tap band, not in the outer channels (run sram-interface). The die stays, since the
       outline is fixed at the freeze
     - Global route channel mouth report and overflow of every run, runs sram-interface
   * - The specification has global routing report the nets through each mouth against its tracks,
       but gives no limit, no layer adjustment and no track count for an outer channel, which has a
       macro edge on one side and the core edge or the die edge on the other
     - Minor
     - Global route overflow is the pass figure, and the mouth report gives nets against the met1
       and met3 tracks between the macro edges and the highest share of a layer's tracks. The core
       margins are counted with no mouth
     - Global route channel mouth report
   * - Thirteen inputs are met3 pins on the macro's side edges, not on its pin edges: csb0, web0 and
       addr0[1] to addr0[7] on one side, 27.9 to 171.1 um from the write edge, and addr1[1] to
       addr1[3] and csb1 on the other, csb1 15.3 um from the read edge. No channel row stands beside
       them, and a bound of 80 um in x does not limit a wire that runs up to 171 um along the halo.
       At MY the read side of banks 0 to 2 faces the west band, away from the tap band, and at R180
       the write side of banks 3 to 5 faces the FFT band
     - Serious
     - The interface script puts the driver of a side pin in the band row beside it, within 12 um in
       y. The route ECO stage puts a driver back beside any SRAM input whose driver stands more than
       40 um away after repair
     - SRAM interface report of the placement stage, route ECO report, sign-off slew at every SRAM
       input
   * - The floorplan table gives the west column orientation N and the middle column a mirror about
       the x axis, while the bit-map table places them at MY and R180. Both put the same edges
       south, but they disagree on which band each side edge faces
     - Minor
     - The specification's floorplan table now gives the orientations of the generated site table
       (MY and R180)
     - Placed check of macro orientations
   * - The chain turns along the north channels, so the write port of bank 3 does not face the
       capture flops of bank 2. At the sites of the bit-map table dout1[i] of bank 2 stands at
       x = 197 to 391 um and din0[i] of bank 3 at x = 873 to 1,055 um, 664 to 676 um away across the
       tap band. The interface table gives bank 3's chained din0 no cell of its own, and a tap word
       reaches the next bank without leaving the channel only for k = 0, 1, 3 and 4
     - Serious
     - No cell of its own at placement. Repair buffers the chain across the tap band, and the route
       ECO stage puts a driver beside bank 3's din0 pins wherever the nearest driver is over 40 um
       away
     - Route ECO report, sign-off slew at every SRAM input
   * - For k = 0, 1, 3 and 4 the capture flop of bank k drives din0 of bank k + 1, the scan input of
       its neighbour and the branch to tap k, whose band starts about 65 to 420 um from the flop
       within its reach. An sdfxtp_1 then drives a long wire and a macro input at once, against the
       rule that one buf_2 alone drives every other input fed by logic. A repair buffer added later
       lands wherever the placer finds room, not beside the pin
     - Serious
     - Repair buffers the branch to the tap band from the flop's net, and the pin stays within the
       flop's reach across the channel. A buffer of its own beside each flop was tried with the pin
       nets kept from repair and raised the overflow of the east column's first inner channel to 302
       tracks (run sram-interface), so it was not kept
     - Sign-off slew and capacitance at every din0
   * - With a tap every 14 um in a row, 13.54 um are free between taps and a padded sdfxtp_1 takes
       10.58 um, so a row holds only one capture flop per tap interval. Sector 0's dout1 pins span
       193.8 um, and the 80 um reach gives about 25 intervals a row, 50 in two rows. The 32 flops
       and their clock leaves take about 35, and each of the 15 left holds three hold buffers
       (dlygate4sd3_1, 3.68 um) or a few diodes. The rows hold the interface only within this
       budget, which the specification does not state, and a checkerboard with taps 28 um apart in
       each row changes the room beside the flops
     - Minor
     - Taps stand every 14 um in a checkerboard. A read edge keeps two rows, which hold the 32
       padded flops of a sector bank within 80 um of their pins in every run (no pin without a place
       in the SRAM interface report)
     - SRAM interface report of the placement stage, padding check
   * - The floorplan scripts place the capture flops before global placement, and scan flops replace
       every flip-flop after the floorplan. A dfxtp_1 placed by the scripts (7.36 um, three signal
       pins, no padding) grows at the swap to 10.58 um with padding, among neighbours already placed
     - Minor
     - The interface script runs in the global placement stage after the scan swap, so the flops are
       placed with their scan masters and padding. The specification says so
     - Padding check on the routed database
   * - The read data settle after the falling edge of clk1, and with the capture flop beside the pin
       the path is the macro's own delay. Its slack at ss is 6.51 ns less that delay, the flop's
       setup and any shortening of the low phase of clk at the macro. The specification gives
       neither the macro's read delay at ss nor a bound on the duty cycle of clk at the SRAM pins
     - Minor
     - The read paths are timed by sign-off at every corner with the macro's typical view, whose
       delays are estimates at ss and ff. The clocks check covers the pulse widths at the SRAM clock
       pins
     - Sign-off slack and clocks checks
   * - The skew budget of 0.6 ns lets a capture flop's clock arrive 0.6 ns after clk1 of its macro,
       and clk0 of bank k + 1 arrive 0.6 ns after the clock of bank k's capture flops. With no wire
       left on either path, hold rests on the macro's output hold after the rising edge and on the
       flop's clock-to-output delay against the hold time of din0. clk0 lies 29.2 um from the
       macro's corner and the dout1 pins at 140 to 335 um, so it has a leaf of its own. The
       specification gives no local skew bound and none of the macro's hold figures, and does not
       say whether SRAM clock pins count as sinks in the skew figure
     - Serious
     - No local bound is set. Hold is timed at every SRAM pin by sign-off, and the worst hold of the
       block at ff is +0.027 ns on the routed layout of run sram-interface-1
     - Sign-off hold at ff
   * - The insertion estimate of 3.365 ns, 0.135 ns under the limit, is for a tree whose upper
       levels run along the channels with clkbuf_16 buffers. The channels now keep rows only beside
       the pin edges, and the interface fills those rows, so the trunk buffers have no row in a
       channel. The capture flops of bank 2 move from the tap band to x = 117 to 471 um at the west
       end of the 10.96 um north channel, at the far end of the longest branch
     - Serious
     - Measured on the routed layout: 3.195 ns of insertion and 0.491 ns of skew on the sign-off
       parasitics (run sram-interface-1). The trunk buffers stand in the band rows at the channel
       mouths
     - Project clock tree check on the sign-off parasitics
   * - Worked from the abstract at x = 52.03 um, MY, under the keep-out in force, a tap bank's data
       pins on strips are din0 1, 4, 5, 8, 9, 12, 23, 27 and 30 and dout1 0, 5, 8, 11, 14, 19, 22
       and 25, 17 as the table says. The spare bits 5, 8, 27 and 30 free only dout1[5] and dout1[8],
       because their din0 pins are tied low and stay in use. So 15 pins remain, not 11, and the
       energy bank keeps 10, not 4. Bits 27 and 30 free nothing, since their dout1 pins are clear of
       the strips
     - Serious
     - The specification now counts a tied din0 as in use and gives 15 and 10. Spare bits chosen by
       their read pins (13 and 9) were built at commit 23dc647, but that layout routed with 1,110
       tracks of overflow and six shorts, so the released RTL keeps the first maps
     - Reserved-track check on the routed database, SRAM connections by pin class
   * - Under the keep-out of half the met4 width the specification leaves 3 data pins of a tap bank
       on strips. The abstract gives 11 before the map (din0 1, 8, 23, 27 and 30, dout1 8, 11, 14,
       19, 22 and 25), 7 with the spare din0 freed and 10 with them tied
     - Minor
     - The figure was taken out of the specification
     - Reserved-track check under both keep-outs
   * - clk0 and wmask0[1] stay on strips at every usable site, and no bit map moves a control pin.
       wmask0[1] must be tied even if its whole byte were spare, and 256 words use every address
       pin. With the counts above the SRAM connection figure holds at least 18 control pins and 134
       data pins against a limit of 0, so sign-off fails by construction
     - Serious
     - The limit of 0 is the customer's rule and stays. The pins on strips are listed among the open
       items with their count and cause, and the integration notes list the tracks that the macros
       block
     - Reserved-track check on the routed database, run reserved-tracks
   * - The equivalence check compares the synthesized netlist with the RTL that already holds the
       maps, so it cannot show that the maps leave function unchanged. The capture flops also write
       the macro bits of bank k straight into bank k + 1, so every tap bank needs the same map, order
       included, while the table lists only the spare bits of each site
     - Minor
     - Every tap bank has the same map, which the specification states. Function through the maps is
       shown by the testbench, whose runs pass every word through all six banks and the energy bank
     - Bench runs vectors, workload and thresholds
   * - Core rows start 5.44 um above the die edge with a pitch of 2.72 um. Between macros at 414.8
       and 438.2 um the nearest grid rows start 1.36 um above the lower macro and end 3.0 um below
       the upper one, and under bank 0 the row next to the halo reaches 0.02 um into it. Rows 1 um
       from the macro are therefore off the core grid. The north channel is 10.96 um, which the
       table gives as 10.9
     - Minor
     - The channel rows are pieces of the core rows, so they lie on the core grid, 1.36 to 3.0 um
       from the macro edges, and their rails meet the met4 straps that cross each channel. The
       specification gives the pin halo as the least distance
     - Grid check of sign-off, placed check
   * - The rule that macro tops stand 0.8 um above a multiple of 6.9 um names no layer. 6.9 um is a
       multiple of neither horizontal track pitch, so it keeps no fixed phase to the tracks, and at
       the stated rows the thirteen met3 side pins lie 0.11 to 0.15 um off the met3 tracks. They all
       sit on tracks when the macro's south edge is 0.15 um above a multiple of 0.68 um
     - Minor
     - No change. The rule serves the router's access to the met4 pins on the pin edges, and the
       met3 side pins are reached off their tracks by the router
     - Router markers at the SRAM pins
   * - clk, rst_n, test_mode, scan_en and the scan pins are on the south edge with no position. At
       the middle of the edge (x about 1,019 um) clk lies under bank 5, whose read edge faces the
       south channel of the middle column, and its met3 trunk would run in that channel. Whether
       the 5.44 um between core and die edge carries routes is not stated either
     - Minor
     - No change. clk stays at the middle of the south edge under the middle column, as the
       interface specifies, and its root buffer stands in that column's south channel. The core
       margins carry routes
     - Placed check of pin sides and order
   * - In scan capture the 253 capture flops (28 for each tap bank, 21 for the energy bank and 32 for
       each sector bank) load dout1 from macros that scan does not control, and shift an unknown
       value out through every chain. The buffers and ties beside the inputs are observed only
       through the macros
     - Serious
     - Not addressed. The scan chains are checked for shift only, and capture patterns around the
       macros are left to the chip's test plan. This is listed as a weakness
     - Project scan shift check
   * - The utilization of 42.3% counts the channels as room for cells, but only nine rows a column
       stand there. Over the bands (550.7 x 1,262.1 um) and those rows the same scan netlist fills
       about 45.6%
     - Minor
     - The specification gives both the utilization of the core less the macros and the band
       densities of the floorplan report
     - Floorplan report
   * - The macro's abstract carries no antenna data. The specification adds the gate area of its
       inputs to a run-time copy, but gives neither the value nor its source, nor whether the
       sign-off antenna check uses the same copy
     - Minor
     - 0.06 um2 of gate area on every SRAM input in the run-time abstract, which repair and the
       sign-off antenna check both read
     - Sign-off antenna check
   * - The limits that the interface exists for (27.56 fF on a read output, 0.5 ns of slew on an
       input at ss) are not sign-off figures, and the reach of 80 um is not derived from them
     - Minor
     - Sign-off checks capacitance and slew at every pin, the SRAM pins included, at every corner
     - Sign-off electrical capacitance and slew
Findings of the review of the route-overflow floorplan
------------------------------------------------------

The change that moves the middle column, places the coefficient and crossbar input registers by
script, keeps the SRAM interface from repair, widens the met4 strap pitch, puts the clock ports on
met4 and stops the flow before detailed routing on overflow was reviewed from the specification as
changed and the change to the flow scripts, without the RTL, the runs or the router. The cases
were worked from the specification's figures. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The clock port placement reads the reserved-track count from the settings' rule array,
       which the reviewer took for a misspelling of the kit's, so the floorplan stage would stop
     - Serious
     - No fault. The settings keep the project's rule choices in their own array, which holds
       that count, and the floorplan stage placed clk at x = 1,017.98 um on met4
     - Floorplan stage of every run, run route-overflow
   * - Bank 3 is fed by the capture flops of bank 2, which stand in the west column's north
       channel about 653 um away across the tap band, so its data inputs cannot meet the SRAM's
       input slew, and repair buffers them from the band
     - Serious
     - Fixed. An input fed by a capture flop of the bank before gets no cell of its own only when
       that bank stands in the same column. Bank 3's inputs get drivers beside the pins, and the
       specification says so
     - SRAM interface report, sign-off electrical check
   * - At ten reserved pitches the straps stand 23.0 um apart, and whether the 36.1 um west band
       holds both nets depends on where the first strap falls, which nothing checks. At twelve
       pitches the west band, not the east band, is the one that fails for most offsets
     - Moderate
     - Fixed. The first strap follows from the core edge at x = 16.56 um, and for that offset the
       east band is the one that loses a net at twelve pitches. The power grid stage now fails when
       a band lacks a strap of either net
     - Power grid stage of every run
   * - The overflow guard sums a congestion field that the reviewer knew under another name, so a
       report in that form would stop the stage, and an incremental route without the option that
       allows congestion could never hand a congested route to a named trial
     - Moderate
     - No fault for this router. Its reports give the overflow of a gcell as its congestion
       figure, every entry is checked for one, and its incremental route keeps the option of the
       first route. A route with 5 tracks left was stopped, and one with 6 was routed on as a named
       trial
     - Runs route-overflow (trials T4 and T5)
   * - The guard takes the larger of the first route's and the repaired route's overflow, so a
       clean route after repair could be refused
     - Moderate
     - Fixed. The guard reads the route after repair, which detailed routing starts from, and
       reports the first route's overflow beside it
     - Global route overflow report
   * - The register placement would move a capture flop of the SRAM interface that matches a
       name, and would pass when only one of several names or one tap matches
     - Moderate
     - Fixed. A register of the SRAM interface stops the stage, each name must match, and each
       tap must have exactly twelve coefficient registers
     - Global placement stage
   * - The RTL freeze table still gives the middle column's old site
     - Minor
     - Fixed, with a note that a move by whole reserved pitches keeps the bit maps
     - Bank map test of the model tests
   * - The tap band at the area site is 142.4 um between the generated sites, not 143.1 um
     - Minor
     - Fixed in the text
     - Floorplan report
   * - A 1.6 um strap midway between two met4 tracks covers two tracks, not three, so the gain in
       the tap band is about ten tracks
     - Minor
     - Fixed in the text
     - None needed
   * - The freeze utilization recomputes to 42.2%, and the core at the freeze is 1.61 : 1
     - Minor
     - Utilization corrected. The aspect ratio is that of the die, given rounded
     - Floorplan report
   * - Clock insertion, skew and drop in the budgets come from release 1.0
     - Minor
     - Replaced by the figures of the release 1.1 layout
     - Run release-1-1

Findings of the review of the drawn trunk access
------------------------------------------------

The change that draws a via stack up to a met3 pad over every pin of a trunk buffer and clock gate,
routes the trunk nets alone on met3 and met4 and then the other nets with the trunk held, was
reviewed from the specification and the change to the flow scripts alone, without the runs or the
router. Nothing was run. "Release layout" below is the layout of release 1.2 (run release-1-2).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The pclk delay cells and any other cell on a trunk net that is not a trunk buffer or clock
       gate are left to the router, whose only route of the trunk is held to met3 and met4, so
       their pins stay open or their access counts as runs
     - Serious
     - Fixed. The trunk-layer check traced clk's tree alone; traced on pclk's as well, the delay
       cells' pins showed 24 runs on met1 and met2. The delay cells are now clkbuf_2, trunk
       buffers with drawn access like the rest, and no cell on a trunk net is left to the router
     - Trunk-layer check on both trees (case pclk_met2_wire), sign-off routing check (no open)
   * - While the trunk routes alone every other net is set aside as special, including the SRAM
       nets whose drawn met4 stubs and met3 pads lie on the trunk's layers, so the trunk could be
       routed through them
     - Serious
     - No fault seen. The release layout has no short and no DRC marker, so the set-aside wiring
       was kept as an obstacle
     - Sign-off LVS, routing and DRC checks
   * - The trunk nets are special while antennas are counted and repaired after the signal route,
       and no antenna step follows the trunk route
     - Serious
     - No change. The route ECO counts antenna nets on the whole layout, trunk included, and
       repairs them in its rounds, and sign-off found none
     - Route ECO report, sign-off antenna check
   * - Markers of the trunk route do not stop the stage, and nothing checks that every trunk pin
       is connected after it
     - Moderate
     - No change. The stage counts the markers of the whole layout once the trunk is back, and a
       trunk net without its wiring would be routed with the signals and show as runs
     - Detailed route report, trunk-layer check, sign-off routing check
   * - The drawing's rule checks pass by default where the kit lacks a rule
     - Moderate
     - Fixed. Each rule that the check reads must be found in the kit, or the stage stops with the
       rule's name, as seen once for the met3 least area, a via spacing and a via2 enclosure
     - Trunk pin access stage
   * - The widening is derived from every via of the kit, while the specification fixes it at
       0.10 um
     - Minor
     - No change. The kit gives 0.10 um, and the specification gives the derivation
     - Trunk-layer check
   * - The lifted stacks' met2 join is not said to be pin access or a run
     - Moderate
     - Fixed in the specification. It lies within the widened pin and counts as pin access
     - Trunk-layer check
   * - Places are kept by master, pin and orientation as if every row had the same met3 tracks,
       while channel rows stand off the core's row grid
     - Moderate
     - No fault. The drawing's own track check passes on every stack, those of the macro leaf
       buffers in the channel rows included
     - Trunk pin access stage
   * - The copy of the trunk's wiring to special wiring misses the router's generated vias
     - Moderate
     - Fixed. A generated via is copied as a block via, and a via of neither kind stops the stage.
       The release layout's trunk has none
     - Detailed route stage
   * - The edge bands are put on each layer along the edges parallel to it only, which the
       specification does not say
     - Minor
     - Fixed in the specification
     - None needed
   * - The trunk is defined from the clk tree, but pclk is treated as part of it
     - Minor
     - Fixed in the specification, and the trunk-layer and clock tree checks trace every clock port
     - Trunk-layer check (case pclk_met2_wire), clock tree check (case pclk_chain)
   * - The trunk takes its tracks first and cannot give way, but the channel figures come from the
       global route only
     - Minor
     - No change. The detailed route and the route ECO left no router marker in the channels
     - Route ECO report, sign-off DRC
   * - Insertion, skew and hold in the budgets come from release 1.1
     - Minor
     - Replaced by the figures of the release 1.2 layout
     - Run release-1-2
   * - The die area and ratio in Sizes do not recompute from the rounded outline
     - Minor
     - No fault. They are computed from the die height of 1,272.96 um, which the outline rounds
     - Floorplan report

Findings of the review of the reset and scan-enable trees
---------------------------------------------------------

The change that builds the clk reset, the pclk reset and scan_en as buffer trees by band at
detailed placement, keeps them from repair and checks their levels was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The 500 um reach leaves no margin for the routed wire, since a buf_16 hop reaches 0.47 ns at
       594 um on placement estimates and sign-off reads slews up to 13 % slower than the router
     - Serious
     - No change. On the release layout no tree pin is over the 0.5 ns limit on sign-off's own
       extraction, which the route ECO now reads too. The trees are kept from sizing, so a miss
       would show there and in sign-off
     - Route ECO report, sign-off electrical check
   * - A hop across a macro column must go round through one of its channels, so nothing bounds
       its routed length or slew
     - Serious
     - No change, as above. The global route of the release layout has no overflow at the mouths
     - Sign-off electrical check, global route overflow report
   * - The check tests only the pins that it reaches from each source, so a reset, set or scan
       enable pin driven from elsewhere passes unseen
     - Serious
     - Fixed. Every RESET_B, SET_B and SCE pin must lie on its own source's tree, except the
       synchronizers' own reset pins, with three new bad cases (a reset on a tie, a scan enable on
       test_mode, open scan enables)
     - Reset tree check and its cases, in CI
   * - The level limits are the deepest sinks of one run, with no margin and no link to a delay
     - Moderate
     - No change. They are the specification's levels for this floorplan and must be derived
       again with it. Delay is judged by the recovery, removal and shift timing of sign-off
     - Sign-off slack check
   * - Nothing times the trees once they are built and kept from repair
     - Moderate
     - No change. Sign-off times recovery and removal at every corner, and the release layout meets
       them
     - Sign-off slack check, run release-1-2
   * - The synchronizer and its multiplexer are moved after the scan chains were stitched, so
       their scan nets cross the east column
     - Moderate
     - No change. The chains are not stitched again, and the moved cells' nets are routed and timed
       as any other. All eight chains shift through
     - Scan shift check, sign-off shift timing
   * - The inverter for inverted loads stays at the synchronizer's old place and is not in the
       levels
     - Minor
     - No change. The check walks through inverters, so its loads are counted with it
     - Reset tree check
   * - A cell clamped to a band's east edge can stand out into the halo or the strip
     - Minor
     - No change. Legalisation moved 6 of the 578 tree cells into channel-row sites, which is
       listed as a weakness in run reset-trees
     - Placed-design check
   * - A group's load leaves out the wire from a buffer clamped to the band edge
     - Minor
     - No change, as for the reach
     - Sign-off electrical check
   * - Leaves drive 25 to 30 sinks, against the placement stage's fanout setting of 16
     - Minor
     - No change. The fanout setting is the flow's repair setting, not a limit of the
       specification, and the trees are kept from repair
     - None needed
   * - A dont_touch buffer on the way would be removed, and a cell whose name fails to match is
       read as no repeater
     - Moderate
     - Fixed. Repeaters are known by their master, and a dont_touch one stays in place with the walk
       stopped there
     - Placement stage log
   * - The check has no failing case
     - Minor
     - No fault. Its cases were outside the change given (a 31-buffer chain, a deep scan_en chain, a
       lowered limit, a reset without its multiplexer)
     - Reset tree cases, in CI
   * - Bands are paired with the columns by the order of the settings, and the scan_en root holds
       only for a port on the south edge in the west band
     - Minor
     - No change. Both hold on this floorplan
     - Placement stage log
   * - The specification leaves out that synthesis's and the port buffers are removed as well, and
       its stopping rule for grouping differs from the script's
     - Minor
     - Noted. The run record gives the buffers removed
     - Run reset-trees

Findings of the review of ECO 1
-------------------------------

ECO 1 (the round peak registers) was reviewed from the specification, the register map and the
change alone: the RTL, testbench and model patches and the ECO's layout scripts. Nothing was run.
The reviewer traced the RTL cycle by cycle and found it to meet the function, both resets, both
exponent modes and the read path. The findings are on verification and on the layout scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - No case makes the round's last write, or a partial sum above the final sum, the peak, so
       a PEAK that drops the last write or closes the round one or two cycles early passes
     - Serious
     - Fixed. The peak test adds a round whose last write (channel 63 of remote 3) is its peak,
       with and without a clamp, and partial sums of +24,000, +24,000, -24,000 and -24,000. The
       three mutants were seen to pass the old test and fail the new one
     - Testbench, +test=peak
   * - PEAK is never checked on the routed netlist, and the patch's equivalence is not stated
     - Serious
     - Fixed. The ECO's sign-off runs gate simulation and equivalence of the final netlist with
       the patched synthesis, and the patched testbench runs on a netlist by make
       eco-patched-bench. The release 1.2 registers test on the ECO netlist passes only with
       exactly the expected errors
     - ECO sign-off (gatesim, equiv, rtl), make eco-patched-bench
   * - The route can destroy the drawn access of an SRAM pin on a net that gains a load
     - Serious
     - Fixed. The route stage stops when a changed net has an SRAM pin, and holds the wiring of
       every net on an SRAM pin with the trunk's. No changed net had one, and the strip shapes
       were compared with release 1.2's
     - ECO route stage, check-eco-strips
   * - The list of nets that may take no new load is kept only for reused nets
     - Moderate
     - Partly fixed. The placement repair keeps off every net among base cells alone, and the
       route stops on a changed SRAM or trunk net. Loads on register outputs that the cones read
       are not listed
     - ECO place and route stages
   * - A rejected patch can still build an ECO, and the base layout is not pinned to release 1.2
     - Moderate
     - Fixed. Each patch must apply with no fuzz, and the first stage stops unless the base final
       DEF has release 1.2's digest
     - make eco-src, base layout check of the ECO's first stage
   * - Reset and scan-enable leaves take any number of new flops and cannot be repaired
     - Serious
     - Fixed after a sign-off run showed it: a new flop joins the leaf whose box of sinks with it
       is smallest, eight at most for a reset or scan-enable leaf and four for a clock leaf, and
       where no reset or scan-enable leaf stays within 300 um the flops get a leaf of their own at
       the tree's depth. A later sign-off run read 158 ps of clock edge at tt on a leaf of four
       new flops, so a clock leaf now also takes a flop only while an estimate of its driver's
       edge stays under 135 ps, and a flop that no such leaf reaches moves into the nearest
       leaf's box
     - Reset tree check on the ECO layout, sign-off clocks and electrical checks
   * - Nets that the placement repair changes are not routed
     - Serious
     - Fixed. The nets to route are every net whose pins changed in placement, and the route may
       add no wiring fault to the base layout's
     - ECO route stage
   * - The route can move any net but the trunk's
     - Moderate
     - No change. With every other net held, the changed nets did not route (runs eco1). The
       router moves others where it needs room; they are counted in the rerouted nets' goal, and
       SRAM pin nets are held
     - ECO sign-off goals, run eco1
   * - When PEAK changes is stated three ways and checked within three cycles
     - Moderate
     - Fixed. The change is given once against sector<s>_first at the ports, and a read whose
       take cycle the testbench knows is judged against that cycle's round exactly
     - Testbench, +test=peak
   * - Two layout names with one spelling, or a cell without a unit, pass silently
     - Minor
     - Fixed. The patch stage stops on two names with one spelling; cells without a unit get no
       fence, which the stage's log shows
     - ECO netlist stage
   * - The model's tests named in the specification are not in the change
     - Minor
     - No fault. They are in the model's own tests of the patched copy, outside the patch; cases
       of a last-write peak and a partial sum above the final sum were added
     - make pytest
   * - Net reuse is judged with scan and test mode held low
     - Minor
     - No change. Functional mode is what equivalence proves, and the scan chains are checked by
       shifting
     - ECO sign-off (equiv), scan shift check
   * - The sweep stops at antenna diodes and does not check its result
     - Minor
     - Fixed. A net left with diodes alone is dead, and its diodes go with it
     - ECO netlist stage report
   * - A new clock gate would stop the patch, and the new flops run ungated
     - Minor
     - No change. The patch takes no new clock gate, which the ECO's synthesis does not infer;
       the 101 flops are ungated, as the specification's logic section gives them
     - ECO patch stage
   * - The testbench can drop a PEAK read without saying so
     - Minor
     - Fixed. Dropped reads are counted and fail the peak test
     - Testbench, +test=peak
   * - Scan balance is not asserted
     - Minor
     - Fixed. The stage stops on chains that differ by more than one or on a changed chain end,
       and the scan shift check shifts every chain of the ECO layout
     - ECO placement stage, scan shift check on the ECO layout

Findings of the review of the power changes
-------------------------------------------

The power recovery of release 1.4 was reviewed from the specification as changed (Power, and the
sections that it rests on) and the changes to the flow, without the RTL or the layouts. The cases
were worked by hand from the figures that the specification gives. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The two changes were estimated at 4.0 mW together, which leaves the block 1.4 mW and the
       ECO 1 layout 2.2 mW over the goal of 116.0 mW
     - Serious
     - Stated in the specification. Three further attempts (estimates that foretell extraction,
       and the placement repair's buffers taken out at the tree stage, twice) did not close the
       rest, so the goal stands open in both configurations with sign-off's figure and cause
     - Sign-off goals, signoff/pending, runs/power.rst
   * - The ECO's clock-leaf estimate charges 0.19 fF per um of spanning tree, while the routed
       leaves hold 0.085 to 0.32 fF per um, so a heavily wired leaf can read low with 5 ps of aim
       left; the specification gave 135 ps where the flow aims at 145 ps
     - Serious
     - The specification now gives 145 ps and the fit on the release 1.4 block. No change of the
       estimate: sign-off measures every leaf, and the ECO 1 layout's worst edge is 146.2 ps
       at tt, 3.8 ps under the limit; an aim of 140 ps moved more flops farther and was not kept. Per micron of routed wire the leaves hold 0.114 to 0.214 fF, a tighter figure for a
       later estimate
     - Sign-off clocks check and clock tree check on the ECO 1 layout
   * - The sized block leaves the ECO's setup goal and its bound of resized cells to chance, and
       the smaller leaves and drivers leave the ECO less room
     - Moderate
     - Measured on the ECO 1 layout of release 1.4: setup +0.388 ns, 9 base cells
       resized of 10. The smaller base drivers asked for more buffers in the ECO's placement
       repair; its slew margin went from 20 to 15 % (1,698 cells added of 1,714)
     - ECO sign-off goals (run release-1-4)
   * - The power round keeps no allowance for its own reroute on setup, and its hold repair may
       spend setup slack down to zero; a single path at 0.359 ns takes the whole round back
     - Moderate
     - Hold repair in the round now keeps the round's setup margin. The round is judged after the
       reroute on sign-off's extraction; a round taken back whole is accepted, since the block's
       round kept 0.429 ns on the flow's measure and 0.430 ns at sign-off
     - Route ECO report of the block (round 5), sign-off slack
   * - Power sizing could resize the reset and scan-enable trees and the SRAM interface drivers
     - Moderate
     - No fault: those cells are dont_touch in the database, which the sizing skips. On the release
       1.4 block the 578 tree cells, the 329 interface drivers and the 465 leaves kept their masters
       from detailed routing to the final database
     - Comparison of the two databases' cells (runs/power.rst)
   * - The leaves are sized on the placement's estimate, and no later stage sizes a leaf that the
       routed wire takes over 150 ps
     - Minor
     - No change: sign-off and the clock tree check measure every leaf at tt. The block's worst
       leaf reads 124.2 ps
     - Sign-off clocks check, clock tree check
   * - The give-back loop of the sizing charges a limit miss only to sized cells on the failing
       net, and stops the flow after 40 passes
     - Minor
     - Fixed in part: what the loop leaves is judged with the round on the new routes instead of
       stopping the flow. Misses one stage downstream are found by that judgement, and the round's
       follow-up rounds size up or reroute them (7 pins to 0 on the block)
     - Route ECO report of the block (rounds 5f1 and 5f2)
   * - The leaf sizing removes the timing derates for the rest of the clock tree stage
     - Minor
     - No fault: the balancing of the taps that follows removed them before, and the stage reads
       its constraints again, derates included, before its repair
     - Clock tree stage log
   * - The specification's ECO section still named release 1.2's layout as the base
     - Moderate
     - Fixed. ECO 1 is built on the block's layout of the same checkout, its frozen items are taken
       against that layout, and its clock lines are fitted on it
     - ECO sign-off frozen check
   * - Figures beside the table did not add up: the ECO's 0.8 mW, the data switching, and the rail
       current of the power grid section
     - Minor
     - Fixed: 0.4, 0.2 and 0.2 mW; 17.0 mW of switching outside the clock tree; 33 mA of standard
       cells on the rails
     - Specification, Power and Power grid

Findings of the review of the clock-gated datapath
--------------------------------------------------

The clock gating of release 1.5 was reviewed from the specification as changed (Delay lines, Clocks
and scan, Clock gating) and the change to the RTL alone, without the flow, the runs or the
testbench. The reviewer traced the RTL and ran short comparisons of its own outside the project:
the FFT against release 1.4's over 33,677 valid outputs, and the block against release 1.4's RTL
over 158,364 clk cycles with random remotes, 4,000 APB transfers and resets of both domains, with
a latch model of the gate cell and a behavioural SRAM. Neither showed a difference at the ports.
The findings are timing and test risks and places where the specification was wrong or silent.
"Sign-off" below is the block's sign-off run of run clock-gating.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - The read selection and the select tree on delay_address sit inside the butterfly's loop,
       and the specification derives the slack of the third stage only
     - Moderate
     - Measured on the release 1.5 block: +0.514 ns of setup at ss, the worst path in the second twiddle multiplier. On sign-off's parasitics with the functional constraints, paths from delay_address through the selection keep 1.145 ns and paths into the words' data pins 1.791 ns
     - Sign-off slack (both modes, three corners)
   * - A late clock at a delay file's gate would let the latch take the next cycle's decode, so
       that every word is written one address off, which RTL simulation cannot show
     - Serious
     - No fault on the layout: sign-off times the gate cell's own setup and hold checks at every
       GATE pin. On sign-off's parasitics the delay files' 60 GATE pins keep 7.40 ns of setup at ss and 0.675 ns of hold at ff, and the 123 gates 4.98 and 0.414 ns
     - Sign-off slack; gate-level simulation of the testbench at sign-off
   * - Paths from port_sample, the butterfly input and the APB pins into gated registers are
       short and need hold repair in both modes, which the power estimate leaves out
     - Moderate
     - Measured: hold met in both modes, +0.075 ns at ff; the delay words' data pins keep 0.250 ns. The block has 437 hold buffers, which take 0.12 mW
     - Sign-off slack, runs/clock-gating.rst
   * - A gated register sits behind a gate, a hub and a leaf, against the 3.5 ns insertion and
       0.6 ns skew budgets, and a gate may drive its registers with the wrapper's sdlclkp_1
     - Serious
     - Fixed in the clock tree stage: each gate drives leaves of at most 24 registers within 200 um,
       itself (sdlclkp_2) where it has two near leaves and through a hub buffer otherwise, and
       every gate, SRAM clock leaf and register tap is balanced. The clock tree check reads 3.360 ns of insertion and 0.465 ns of skew at ss on sign-off's parasitics, and sign-off's worst edge at a clock pin is 119.2 ps at tt. A trial with a hub behind every gate of two leaves or more read 3.484 and 0.601 ns and 286 pins over 150 ps (run clock-gating)
     - Clock tree check on sign-off's parasitics, sign-off clocks check
   * - The polyphase control gate opens for a fixed four steps, which only works with three
       control stages; a fourth stage would hold the block's first step for the whole block
     - Moderate
     - Fixed: the gate opens for CONTROL_DEPTH + 1 steps. The testbench runs the depth of 3
       only, and no build with a fourth stage was made
     - Testbench, all tests
   * - The clk reset reaches 48 gate enables in every band, and the reset trees' description
       (few gates, one inverter) and load tables no longer hold
     - Moderate
     - The specification now describes these loads. The reset tree check passes on the release 1.5 block: 1,324 reset pins and 46 other loads on the clk reset within 8 levels, and 6,407 SCE pins within 12 levels, one more than before since the east band's tree took a fourth level (specification, Reset and scan-enable distribution). Sign-off's electrical check finds no net over its transition limit
     - Reset tree check, sign-off electrical check
   * - Clocks and scan gates every register group of 4 bits or more, which ECO 1's PEAK registers
       are, while ECO 1 keeps the block's clock tree; its patches target restructured code
     - Minor
     - The specification now exempts the ECO's registers: the ECO makes no gate or leaf of its
       own, and its synthesis infers none. The patch applies to the release 1.5 sources with
       line offsets only, unchanged in content. ECO 1 itself has not been carried onto the release 1.5 block: its route ended with 1,687 router markers and -4.78 ns of setup (run clock-gating), and stays open
     - ECO patch stage; the ECO's bench, coverage and mutants in CI
   * - The register-file estimate leaves out repair and hold buffers on the write-data and select
       nets, the idle flops' data pins and the gates' hubs and leaves, so 8.2 mW is an upper bound
     - Minor
     - Measured at sign-off by class and unit (runs/clock-gating.rst): 110.64 mW, of which the flops 14.8 mW (23.5 mW in release 1.4) and the FFT's flops 6.6 mW; the logic of the three datapath units rose by 2.5 mW and the design-rule buffers to 11.1 mW, so the saving was 6.65 mW against 8.2 mW expected
     - Sign-off power, scripts/power_breakdown.py
   * - About 21,000 um2 of selection and gates land in the FFT band inside the fixed outline, and
       neither the new utilization nor the band's congestion is derived
     - Moderate
     - Measured: 27,564 cells after synthesis (25,474 in release 1.4) and 457,225 um2 of cell area on the routed block (404,637), 86.0 % utilisation by sign-off's measure. The global route ended 6 tracks over on 6 edges, and the detailed router left no marker
     - Sign-off size and placement checks, global route report
   * - The input counter's gate and the polyphase step gate are open in every cycle once
       running, so they save nothing; round_count and read_round keep an inner enable
     - Minor
     - Accepted: the rule of Clocks and scan is now stated by the register group, and the
       specification names these two gates as open while the block runs and the two registers
       that keep their multiplexer behind a gate. Their cost is two gates and their leaves
     - Specification, Clock gating
   * - Several changes hold only on reachable states (the event flags, the control pipeline, the
       sector stages, the delay files), and only release 1.2's testbench checks them
     - Moderate
     - Open. The testbench is locked for this release, so no shadow property or cover point was
       added. The block's outputs are compared with the reference model by the testbench on the
       RTL and on the netlists, and the mutant draw on the new RTL is in runs/mutants.rst; the
       reviewer's comparison with release 1.4's RTL is not part of the project. A unit bench of
       ulc_fft64 that keeps valid high through a reset would see pre-reset words, which the
       block cannot show because ulc_polyphase resets filter_valid
     - Testbench, mutant draw (runs/mutants.rst)
   * - The delay-line instance names moved, unused ports of the shift-register branch and the
       input unit's packed arrays written from several blocks draw lint warnings
     - Minor
     - No script or constraint names the words. Sign-off's RTL check passes. The shift-register
       branch (DELAY under 4) leaves address and scan_en unused by design, and each bit of
       capture and hold has exactly one writer
     - Sign-off rtl and equiv checks
