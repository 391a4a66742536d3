Clock gating of the datapath
============================

Release 1.5 takes the power that only the RTL could: the FFT's delay lines of 4 words or more
became register files with a clock gate per word, and register groups of 4 bits or more that share
an enable stand behind clock gates in every unit (specification, Clock gating). 123 gates now hold
3,425 of the 6,284 flops.

The block was first placed, routed and signed off at commit d5ad144 in the main build (sections
Before and after to Trials that were not kept; not a clean-clone run, not recorded). The layout
was then changed until it passed every check but the reserved tracks, and the release layout is
that of the clean clone in section The release layout. ECO 1 was not carried onto the new block
(section ECO 1 on the clock-gated block).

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

The release layout
------------------

Between the first layout and the release the flow changed in five steps, each judged on the
routed block in the main build and then taken into a full run:

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Cause, as read on the layout
     - Effect
   * - The route ECO holds the trunk's wiring in its own rounds in the block too (e0cdc6d)
     - A round's route had taken u_crossbar/_001_ off its drawn stack and onto a 2 um met1 and
       met2 jog beside its gate: the clock trunk layer check's four segments
     - That check passes on that layout
   * - No round of sizing for power (11eb6f6)
     - Kept on that layout, it saved 2.2 mW (108.4 against 110.6 mW), took setup from +0.512 to
       +0.428 ns, and left one pin at 0.503 ns against the 0.5 ns slew limit at sign-off; its
       sized-down base paths then stood under the margin of ECO 1's placement repair, which stalled
     - Power stays 4.9 mW under the goal without it (item 3.2 of the job: it does not pay)
   * - A tie cell of its own beside each constant load (7940d52)
     - One tie at the west edge fed the crossbar's round_seen register through a chain of repair
       buffers; three of its pins read up to 0.57 ns at sign-off, which times constant nets
     - Electrical passes
   * - Spare clock leaves (937c8ce, 9e9f821)
     - ECO 1's new registers found no ungated leaf with room near the register file and the
       sectors (section ECO 1 below)
     - Two clkbuf_16 leaves without loads in the register file and one in each sector. Four and
       two had loaded the FFT and east taps, and the balancing took clk's insertion to 3.520 ns
       against 3.5 (a full run without spares read 3.439 ns but left 19 pins over a slew limit
       after the route ECO; spares added after the balancing read 3.591 ns and 0.602 ns of skew)
   * - The trunk nets that the router's repair gave wires below met3 get their kept wiring back
       after the route ECO, and the router moves what had taken their room (6f8dad6)
     - The repair routes 20 or more trunk nets again and put met1 joints on three; giving all of
       them back left 236 router markers, giving back the three left four, of which a router pass
       round them left none
     - The clock trunk layer check passes; the clock tree check reads no unloaded spare net as
       unrouted (bcbdfeb)

The release layout, from its sign-off run on the flow inputs of commit 9e9f821 before the clean
clone; the clean clone's recorded run is in run release-1-5. Both builds wrote the same final DEF
(sha256 b81a8781..., eco/base_def.sha256).

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.4
     - Block 1.5, first layout
     - Block 1.5, release
   * - power_mw (goal at most 116.0)
     - 117.29
     - 110.64
     - 111.15
   * - setup_slack_ns (goal at least 0.35)
     - +0.430
     - +0.514
     - +0.438
   * - hold slack, both modes, ss and ff
     - +0.064
     - +0.075
     - +0.044
   * - clk insertion / skew at ss (clock tree check)
     - 3.091 / 0.471 ns
     - 3.360 / 0.465 ns
     - 3.498 / 0.429 ns
   * - worst edge at a clock pin, tt (sign-off, clocks)
     - 124.2 ps
     - 119.2 ps
     - 120.8 ps
   * - cell area, utilisation (sign-off)
     - 404,637 um2
     - 457,225 um2, 86.0 %
     - 457,230 um2, 86.0 %
   * - global route overflow (flow's limit 50)
     - 0
     - 6 tracks
     - 13 tracks
   * - reserved-track shapes, all on SRAM pin nets (listed)
     - 445
     - not run
     - 463

Power by class on the release layout (scripts/power_breakdown.py on that sign-off run), in mW:
flops 14.77 (of which ulc_fft64 6.63), clock leaf buffers 4.45 (the four spares among them), rest
of the clock tree 4.90, design-rule buffers 11.05, port and hold buffers 0.22, logic of
ulc_polyphase, ulc_fft64 and ulc_energy 12.34, other logic and SRAM interface buffers 0.58;
standard cells 48.32, SRAMs 62.83. Without the power round the design-rule buffers stay where the
first layout had them (11.08 mW).

The project's checks on the release layout: clock tree (3.498 / 0.429 ns), clock trunk layers (0
segments off met3 and met4), reset trees (8, 3 and 12 levels), padding pass; reserved tracks fails
as listed (463 block shapes, every one on the net of an SRAM pin on a strip). The insertion keeps
2 ps in hand.

ECO 1 on the clock-gated block
------------------------------

eco/rtl.patch applies to the new RTL unchanged, and the patch stage finds the same 18 changed and
101 new registers (822 gates in the cones). The layout stages did not close:

.. list-table::
   :header-rows: 1

   * - Base and ECO settings
     - Result
   * - First layout, ECO stages as in release 1.4 (clock leaf lines fitted again)
     - 75 new flops moved to leaves with room up to 620 um away, across the east column and the
       FFT band's macros; 2,563 cells after placement repair; route 1,687 markers (previous
       session), route ECO -4.78 ns
   * - The same with leaves taking up to 12 new flops; then also leaves reached within 250 um,
       on the layout with the trunk held and the power round kept
     - 73 flops moved, 1,787 markers; 69 moved, 4,190 markers
   * - Spare leaves in the block (four and two a sector)
     - 64 flops moved, now within their units (the register file's to its spares); global route
       of the ECO 6,049 tracks over in the crossbar's strip beside sector 0
   * - Placement repair that rebuilds no cones and moves no cells (its rebuilt cones had spread 338
       cells over 500 um of the strip)
     - 171 markers, the rest at the south inner channel's east mouth and the south edge, where
       the sectors' nets to the register file cross
   * - Base nets of 800 um or more kept in the ECO's route (400 before)
     - 67 markers; the route ECO starts at -2.742 ns of setup with 226 pins over a limit, and every
       round it tried was taken back or left it worse (-4.341 ns after the last kept round)

The cause that remains is room in the crossbar's strip. Its rows beside the sectors' store stages,
where the ECO's magnitude logic must stand, are 64 to 85 % full in release 1.5 against 50 to 65 %
in release 1.4 (standard cell area per 50 um of strip, both final layouts), so the new logic and
its repair buffers spread along the strip, their nets run its length, and the global route of the
ECO leaves 2,400 tracks over against 542 for release 1.4's ECO on its own base (run in a clone of
8d4a079 in this session). The sectors' nets to the register file then find the channel mouths
full. A base that keeps room in the strip beside the store stages (a partial placement blockage
there, say) is the next step; it was not tried. No ECO layout, ECO sign-off, except list or bench
on an ECO netlist exists for release 1.5, and the trials with spares ran on layouts with four and
two spares, not on the release layout.

What is still open
------------------

- ECO 1 on the clock-gated block (section above), listed in signoff/pending.
- The clock insertion keeps 2 ps in hand at ss; the spare leaves cost about 20 ps of it.
- The route ECO's repair still routes trunk nets again; only those that gain wires below met3 get
  their wiring back.
- The mutant draw on the new RTL leaves four survivors (runs/mutants.rst).
