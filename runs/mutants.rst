Surviving mutants of the sign-off draw
=====================================

The mutants check of sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts one as caught when a run of the top-level testbench fails or hangs with it. At commit
2c0097b it left five survivors, 29 of 30 and 16 of 20 caught, with both bars met (85% and 70%).
Each survivor was read against the RTL and either caught by a new check of the testbench or taken
to the equivalence check. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Effect at the ports
     - Settled by
     - Outcome
   * - 19
     - all
     - ``test_mode`` inverted in the presetn synchronizer (u_pclk_reset), so presetn reaches the
       pclk half without its two stages in functional mode
     - The first access after presetn completes two pclk cycles early
     - New check in ``+test=apb_reset``
     - Caught
   * - 93
     - control
     - ``filter_q`` of ulc_polyphase loaded in every cycle, not only with a valid filter output
     - None found: the value differs only before the first valid output after reset, and the FFT
       zeroes every output of a block without a valid input
     - Equivalence check, from power-up and from reset
     - Undecided, still a survivor
   * - 95
     - control
     - The energy SRAM's write enable stuck at 1
     - None found: the extra writes fall before the detector starts, and its first round writes
       all 256 words before any is read
     - Equivalence check
     - Not equivalent at the energy SRAM's pins, still a survivor
   * - 100
     - control
     - The position test inverted in the FFT's ``output_valid``
     - None found: after each reset the FFT raises valid 13 positions early, with zero data,
       remote 0 and the detector not started, and the crossbar writes these zeros into the half
       that round 1 overwrites before it is read out
     - Equivalence check
     - Not equivalent at a sector SRAM's pins, still a survivor
   * - 104
     - control
     - ``gated_valid`` of ulc_energy without its reset
     - None found: only a reset taken while clk is stopped leaves it high, and the one write of
       zero that follows lands in the half that round 1 overwrites
     - Equivalence check
     - Not equivalent at a sector SRAM's pins, still a survivor

Mutant 19
---------

The plan releases each reset through a two-stage synchronizer in its own domain. With the
synchronizer bypassed, the pclk half leaves reset at the edge after presetn rises, and the
transfer that waits in the first pclk cycle after the release still completes without an error.
The testbench only checked that it started in that cycle, so the mutant passed.

``apb_reset`` now times that access from the release to ``apb_pready``. The pclk half needs two
synchronizer edges, then two edges for the acknowledge of its reset request and one edge to drop
the request, before the transfer's own request can cross. The access must therefore take at least
five pclk cycles more than the quickest transfer that found the link idle in the same run. The
RTL takes 12 against 6 in each of the four cuts, the mutant 9 or 10::

    note: access after presetn took 12 pclk cycles, the quickest idle transfer 6
    ERROR test=apb_reset cycle=1906 the access after presetn took 10 pclk cycles, 11 at least

Mutants 93, 95, 100 and 104
---------------------------

These four were traced through the RTL to the ports, and no case was found in which they change a
port or an APB-readable value, so the testbench has nothing to check. Each was applied to a copy of the RTL by ``tools/mutant_equiv.sh``, synthesized
with the flow's own script and proved against the unchanged RTL by the equivalence check with the
flow's job (functional mode, both clocks, macros compared at their pins). Mutant 8, which the
testbench catches, is the script's bad input and is found not equivalent at ``sector0_i``.

The equivalence check compares the SRAMs at their pins, so mutants 95, 100 and 104 are not
equivalent there. Each adds writes that the design never reads back, which only a model of the
memory's contents could show to be harmless. Mutant 93 differs only in a register that the FFT
ignores until its first valid block, and the search found no relation between the two designs'
registers within its budget, from power-up or with both resets named. An undecided proof is not
a pass, so all four stay survivors. The control draw still meets its bar at 16 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Run time (s)
     - Verdict
   * - 8 (bad input)
     - from power-up
     - 74
     - not equivalent, at ``sector0_i[12]``
   * - 93
     - from power-up
     - 660
     - no answer within 642 s of search
   * - 93
     - from reset
     - 1,113
     - no answer within 1,097 s of search
   * - 93
     - from reset, registers without a reset chosen after it
     - 1,102
     - no answer within 1,088 s of search
   * - 8 (bad input)
     - from reset
     - 69
     - not equivalent, at ``sector0_i[13]``
   * - 95
     - from power-up
     - 21
     - not equivalent, at ``csb0`` of the energy SRAM
   * - 100
     - from power-up
     - 68
     - not equivalent, at ``csb0`` of the sector 0 SRAM
   * - 104
     - from power-up
     - 35
     - not equivalent, at ``csb0`` of the sector 0 SRAM

The proofs from reset had a wall-time budget of 1,500 s, the others 900 s. Their command lines and
verdicts are kept in ``tools/mutant_equiv.log``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Survivors
   * - build/signoff-mutants (before)
     - 2c0097b
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 19, 93, 95, 100, 104
   * - build/signoff-mutants (after)
     - 023d685
     - 30 of 30 (100%)
     - 16 of 20 (80%)
     - 93, 95, 100, 104

The eleven runs of the testbench take 7.0 s together in the bench check (the budget is 40 s).
The bench and coverage checks pass on commit 3355827, with 95.6% of lines and 92.9% of branches.

Counter saturation
------------------

The APB counters saturate at 65,535, which no top-level run reaches. ``tb/ulc_apb_counter_tb.sv``
drives ulc_apb_counter past 65,535 twice and compares it in every cycle with a count that holds
there, clears on a write (also in a cycle with an event) and clears on reset. ``make units`` runs
it in the simulator on the kit's cell models in about half a second, and CI runs it as the step
``units``. It fails on both bad inputs tried, a copy of the counter whose clock gate ignores
saturation and an expected limit of 65,534 given as ``+limit``::

    ERROR: tb/ulc_apb_counter_tb.sv:74: count 198 after 65735 events, expected to hold at 65535
    counter unit: FAIL

    ERROR: tb/ulc_apb_counter_tb.sv:42: cycle 65602: count 65535, expected 65534
    counter unit: FAIL

Commands
--------

::

    signoff run signoff/topsail_ulc.toml -j 4 --only lock,design,bench,mutants --out build/signoff-mutants
    signoff run signoff/topsail_ulc.toml -j 4 --only lock,design,bench,coverage --out build/signoff-bench
    make kit
    bash tools/mutant_equiv.sh 93 build/mutant-equiv/93
    EQUIV_FROM_RESET=1 bash tools/mutant_equiv.sh 93 build/mutant-equiv/93-reset
    make units
    make units COUNTER_SOURCE=build/units-wrap/ulc_apb_counter.sv UNITS_DIR=build/units-wrap
    make units UNIT_ARGS=+limit=65534 UNITS_DIR=build/units-limit

Unchecked
---------

Mutants 93, 95, 100 and 104 are left as survivors on reasoning that was not proved. The new
check of mutant 19 holds for the clock periods and pclk phase of the testbench; the margin to the
RTL's figure is one pclk cycle. The sign-off draw was not repeated with another seed.

Release 1.5
-----------

The clock-gated RTL of release 1.5 changes the draw, since the mutants are drawn from the RTL. On
the release 1.5 block (run release-1-5) sign-off drew the same 30 and 20 mutants' numbers over the
new RTL and caught 29 of 30 and 17 of 20 (96.7% and 85.0%), with both bars met. Three of the 50
were found equivalent by the check itself (21, 26 and 104) and one set aside (18). The testbench is
locked for this release, so no check was added for the four survivors. Each is listed with the
test that would catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Effect at the ports
     - Test that would catch it
   * - 4
     - all
     - ``fft_tag`` of ulc_fft64 without its reset (new with the output gate)
     - None for a reset that spans a clk edge: the output gate opens while reset_n is low, so
       the register takes previous_tag's reset value at the first edge. A reset that ends before
       any clk edge leaves the tag unknown until the first block's output
     - A reset released before the first clk edge, then a check that the first block's tag at
       the crossbar is known and zero
   * - 94
     - control
     - The energy SRAM's write enable stuck at 1 (mutant 95 of the earlier draw)
     - As before: the extra writes fall before the detector starts
     - A check of the energy SRAM's contents, or of its write enable, before the detector's
       first round
   * - 100
     - control
     - The position test inverted in the FFT's ``output_valid`` (as before)
     - As before: valid rises 13 positions early after each reset, with zero data that round 1
       overwrites
     - A check that fft_valid stays low until the first block's position 0 after reset, at the
       FFT's boundary
   * - 105
     - control
     - ``gated_valid`` of ulc_energy without its reset (mutant 104 of the earlier draw)
     - As before: only a reset taken while clk is stopped leaves it high
     - A reset taken with clk stopped, then a check of the first sector write

Mutant 104 of this draw takes the clk reset out of the FFT block gate's enable, and the check
finds it equivalent: in the netlist the reset pins act on the level, so the term matters only to
RTL simulation of a reset held from time zero (specification, Clocks and scan).

No equivalence run was made on the release 1.5 survivors; their effects above are reasoned from
the RTL and were not proved.

Release 1.6
-----------

The reset handshake's change draws the same numbers over the new RTL. On the release 1.6 block
(run release-1-6) sign-off caught 29 of 30 and 17 of 20 (96.7% and 85.0%), with both bars met,
found 21, 26 and 104 equivalent and set 18 aside, as in release 1.5. The survivors are the same
four, 4, 94, 100 and 105, with the effects and the tests that would catch them given above; the
testbench's one added case (clk_reset_inside_apb_reset) catches none of them, and no other check
was added to it.

Release 1.7
-----------

The handshake's new synchronizer draws the same numbers over the new RTL. On the release 1.7 block
(run release-1-7) sign-off caught 29 of 30 and 17 of 20 (96.7% and 85.0%), with both bars met,
found 21, 26 and 104 equivalent and set 18 aside, as in release 1.6. Two mutants fall in
ulc_apb_clk.sv (11, listening inverted in take, and 96, a bit of the hold count's increment stuck
at 0), and test apb_reset catches both; none falls on the changed condition of the reset request.
The survivors are the same four, 4, 94, 100 and 105, with the effects and the tests that would
catch them given above; the testbench's added cases (pclk_stop_after_apb_reset) catch none of
them.
