Clock gating of the datapath
============================

Release 1.5 takes the power that only the RTL could: the FFT's delay lines of 4 words or more
became register files with a clock gate per word, and register groups of 4 bits or more that share
an enable stand behind clock gates in every unit (specification, Clock gating). 123 gates now hold
3,425 of the 6,284 flops. The block was placed, routed and signed off at commit d5ad144 with
signoff/pending as changed after it, in the main build; this was not a clean-clone run and not a
recorded one. ECO 1 was not carried onto the new block.

Before and after
----------------

By class of cell on the workload at tt, in mW (release 1.4 from run power; release 1.5 from
scripts/power_breakdown.py on the block's sign-off run). Release 1.4's instance table was not kept,
so its flops and logic are given by class only, and its FFT flops by the release 1.3 figure.

.. list-table::
   :header-rows: 1

   * - Class
     - Block 1.4
     - Block 1.5
     - Change
   * - Flops, all units
     - 23.50
     - 14.78
     - -8.72
   * - of which ulc_fft64
     - about 14.1 (release 1.3)
     - 6.63
     - about -7.5
   * - of which ulc_polyphase, ulc_energy, ulc_input, ulc_crossbar, ulc_apb, top
     - about 9.4
     - 8.15
     - about -1.2
   * - Clock leaf buffers
     - 6.78
     - 4.39
     - -2.39
   * - Rest of the clock tree (trunk and hubs, builder's levels, balance, gates, pclk delay)
     - 4.21
     - 4.37
     - +0.16
   * - Repair: design-rule buffers
     - 5.28
     - 11.08
     - +5.80
   * - Repair: timing, port and hold buffers
     - 4.29
     - 0.30
     - -3.99
   * - Logic of ulc_polyphase, ulc_fft64 and ulc_energy
     - 9.85
     - 12.32
     - +2.47
   * - Other logic and SRAM interface buffers
     - 0.56
     - 0.58
     - +0.02
   * - Standard cells
     - 54.47
     - 47.81
     - -6.66
   * - SRAMs (Liberty power and 4 mW each)
     - 62.81
     - 62.83
     - +0.02
   * - Total (power_mw)
     - 117.29
     - 110.64
     - -6.65

The timing buffers of release 1.4 fall into the units' logic in release 1.5, whose repair names
its cells differently, so the two rows should be read together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.4
     - Block 1.5
   * - power_mw (goal at most 116.0)
     - 117.29
     - 110.64
   * - setup_slack_ns (goal at least 0.35)
     - +0.430
     - +0.514
   * - hold slack, both modes, ff
     - +0.064
     - +0.075
   * - clk insertion / skew at ss (clock tree check)
     - 3.091 / 0.471 ns
     - 3.360 / 0.465 ns
   * - worst edge at a clock pin, tt
     - 124.2 ps
     - 119.2 ps
   * - cells after synthesis / cell area
     - 25,474 / 404,637 um2
     - 27,564 / 457,225 um2

Sign-off of the block: every check passes but record, whose figures are release 1.4's:

::

  FAIL  record       12 of 17 items passed, 0 s
          fail power_mw: 110.64, recorded as 117.28 (within 2.35)
  SIGNOFF FAIL topsail_ulc (not signed off): 29 passed; failed: record

The project's checks on that layout: clock tree, reset trees (8, 3 and 12 levels) and padding
pass; clock trunk layers fails on 4 segments of one gated clock net, u_crossbar/_001_, which the
router ran on met1 and met2 for 2 um beside its gate. Reserved tracks was not run on it.

Changes that were kept
----------------------

RTL. The register files cut the FFT's flops from about 14.1 to 6.6 mW and cost 2.5 mW of logic in
the three datapath units (the read selection and the write data's fan-out) and design-rule
buffers on the write-data nets. Paths from delay_address through the selection keep 1.145 ns of setup at ss, and the block's worst path is in the second twiddle
multiplier (+0.514 ns).

Clock tree. Each gate moves beside its registers and drives leaves of at most 24 registers within
200 um, itself as a sdlclkp_2 where it has two leaves within 150 um, through a hub buffer where it
has more. The balancing step is 0.4 ns, the delay of its buffer with a gate as its load. The
figures in the table above are this tree's.

Final stage. Holes in the routed metal under the kit's least enclosed area are filled where one
net encloses them. On this block the router had left one on met4 (0.11 um2, an SRAM write net),
which sign-off's DRC had reported on the layout before the stage; the stage filled it.

The route ECO's round of sizing for power was taken back on this layout: its new routes left 15
pins over a slew limit after its follow-up rounds. On a trial layout of the same RTL (a hub behind
every gate of two leaves or more) the round was kept and that block drew 108.39 mW, 2.3 mW under
this one, mostly in design-rule buffers (9.75 against 11.08 mW) and the FFT's logic. The flow keeps
the round, since it pays where its judgement passes.

Trials that were not kept
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Gate leaves of 32 registers within 200 um, each gate driving its leaves itself
     - A gate driving leaves along a bank column took 1.9 ns of slew on its net; insertion 4.85 ns
       and skew 1.11 ns on the clock tree stage's estimate. Stopped before routing
   * - A hub behind every gate with more than one leaf
     - Clock tree check 3.484 and 0.601 ns; 286 pins over 150 ps at tt on leaves of 32 registers
       (worst 165.6 ps); a constant-one net to a moved crossbar register read 0.53 ns of slew at
       sign-off, which the timer does not time under its constant
   * - A tie cell beside every constant input
     - Skew 0.663 ns (the SRAM clock pins earliest) and the clock root's net 0.51 ns of slew
   * - A root per hub band, and the SRAM clock leaves balanced as well
     - Global route 48 tracks over, setup +0.290 ns, skew 0.824 ns

What is still open
------------------

- ECO 1 on this block: the ECO's stages ran with the clock leaf lines fitted again
  (flow/eco_place.tcl) and eco/base_def.sha256 naming this block, and its route ended with 1,687
  router markers and -4.78 ns of setup; the final stage then stopped on a met1 hole between two
  nets. The cause was not found. No ECO layout, sign-off, except list or bench on the ECO netlist
  exists for release 1.5.
- Clock trunk layers on the block (4 segments of one net), listed in signoff/pending.
- The tie of the constant-one inputs: one cell serves the block, and a long constant net is not
  timed by the flow, which may leave a slew miss for sign-off alone to find.
- rst_n's release ahead of the clk edge was not measured (no hand-off run).
- No clean-clone sign-off, no recorded run, no signoff run --release and no hand-off were made.
- The mutant draw on the new RTL leaves four survivors (runs/mutants.rst).
