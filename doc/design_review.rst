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
