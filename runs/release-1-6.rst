Release 1.6
===========

Release 1.6 mends the APB target's handshake of the two resets and measures pclk's clock tree as
the specification's clock trunk includes it. Its block layout is that of commit 4a103c2; the
commits after it change records, documents, the clock tree check's setup and ECO 1's inputs, and
no input of the block's flow. A clean clone of 4a103c2 built the same final DEF as the main build.
ECO 1 is not carried onto this block (below), so only the block configuration was signed off.

The RTL change
--------------

rst_n while presetn was low left the clk half's reset request set until presetn ended, because the
acknowledge it waited for is held at 0 by presetn. The first transfers after presetn then saw the
clk domain as recovering and completed with apb_pslverr. The clk half now also ends its request,
after the same minimum hold of 16 clk cycles, when it sees the pclk half's own reset request
(specification, Resets). The testbench gained the case clk_reset_inside_apb_reset in test
apb_reset, unchanged from the copy that sign-off's lock check compares it with.

- With release 1.5's ulc_apb_clk.sv and the new testbench (a worktree, ``signoff run --only
  lock,design,bench``) the bench fails test apb_reset with 3 errors, the first "write of 008
  completed with apb_pslverr"; with the change it passes 15 of 15 items (``make bench``) and ECO 1's patched sources pass 12 of 12 runs on their netlist
  (``make eco-synth eco-patched-bench``), with the patches applied at --fuzz=0.
- Sign-off's bench, coverage, mutants, gate-level simulation and equivalence pass on the release
  layout (below): mutants 96.7 % killed, 85.0 % of the control mutants; lines 95.7 %, branches
  92.9 %.

A weakness found by reasoning on the RTL, not simulated: the pclk half's reset request can end on
an acknowledge sent before a reset of the clk domain. If pclk stops within its first three cycles
after presetn ends, rst_n is then pulsed, and pclk starts again within about three clk cycles
before the clk half's request ends, the first transfer after the restart can be taken by the clk
half and still complete with apb_pslverr. pclk at 50 MHz, or stopped at any other time, is not
affected. It is listed in the integration notes' open items.

The checks on pclk
------------------

scripts/check_clock_layers.tcl and scripts/check_clock_tree.tcl traced the clk port alone. Both
now trace every port of the floorplan's clock list and give each tree's verdicts. Their cases gain
a clean pclk tree in every case, pclk_met2_wire (a 10 um met2 jog on pclk's trunk, which must fail
trunk_runs) and pclk_chain (a chain of 24 buffers on pclk, which must fail insertion): all 16 cases
of the two checks give their expected verdict.

Layout trials
-------------

Each row is a full run of the flow from the RTL; figures are the flow's own (its ss parasitics
for the clock tree check) unless marked. The first row is the release 1.5 flow on the new RTL.

.. list-table::
   :header-rows: 1

   * - Flow
     - Trunk layers (runs)
     - clk insertion, skew (ns)
     - pclk insertion (ns)
     - Outcome
   * - Release 1.5 flow (225b723)
     - clk 2, pclk 24
     - 3.401, 0.925
     - 3.316
     - pclk's six clkdlybuf4s18_2 reached by the router on met1 and met2; one SRAM clock pin
       (energy SRAM clk0) on a leaf one level below its tap at 2.476 ns; one met2 jog of the trunk
       route onto a drawn stack
   * - clkbuf_2 delay cells stacked at the port, SRAM leaves balanced as units
     - not reached
     - 
     - 
     - trunk route 75 markers, 91 of their net references on pclk's delay nets; the route ECO's
       give-back of the trunk left 36 markers and stopped the stage
   * - Delay cells spread from the port to pclk's tap
     - clk 2, pclk 0
     - 3.828, 0.867
     - 3.915
     - balancing SRAM leaves (step 0.5 ns) raised clk's latest
   * - SRAM leaf on the deepest of 16 nearby leaves, trunk jogs redrawn, pclk lead 0.25 ns
     - 0, 0
     - 3.543, 0.680
     - 3.657
     - 9 pins over the slew limit at three gates of the FFT's first delay file (0.52 to 0.60 ns)
   * - Same, SRAM leaf on the nearest flop's (control)
     - 
     - 3.532, 1.081
     - 3.599
     - energy SRAM clk0 at 2.452 ns again
   * - Same, a driver for 600 sinks of a band
     - 
     - 
     - 
     - route ECO's give-back left 16 markers
   * - pclk lead 0.5 ns
     - 0, 0
     - 3.389, 0.534
     - 3.281
     - the same 9 slew pins
   * - Same with release 1.5's delay cells (control)
     - 
     - 3.392, 0.538
     - 3.320
     - 
   * - Gate hub span 100 um, and 80 um
     - 
     - 
     - 
     - 29 trunk route markers in the first delay file, give-back 14 markers, both stopped
   * - Gate outputs at least width (4a103c2, the release layout)
     - 0, 0
     - 3.388, 0.552 (sign-off parasitics)
     - 3.275 (sign-off parasitics)
     - 0 pins over a limit; router 0 markers
   * - Same, gate hubs' outputs too
     - 0, 0
     - 3.387, 0.527
     - 3.247
     - 1 pin over a limit after the route ECO

The release flow's changes are in commit 4a103c2. On the flow's own rcx_patterns extraction the
release layout's clk skew reads 0.631 ns, over the 0.6 ns limit, against 0.552 ns on sign-off's
parasitics; the clock tree check is judged on sign-off's.

Verdicts
--------

``signoff run signoff/topsail_ulc.toml`` on the main build of 4a103c2, beside the repository:

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then, in a clean clone of 4a103c2 beside the repository that built the block from scratch (the
same final DEF), ``signoff run signoff/topsail_ulc.toml --record``, which wrote runs/signoff.csv's
block rows (committed after it), and ``--release`` against those rows:

::

  SIGNOFF PASS topsail_ulc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       17 of 17 items passed

``make signoff`` was not used: it builds ECO 1's layout first, which does not close on this block.
The command's PASS does not sign the design off: the project's reserved-track check fails, and ECO
1 has no layout (below).

Layout
------

::

  block final DEF  sha256 5919007f55f0c027...  the same in the main build, the clean clone and eco/base_def.sha256
  setup +0.483 ns, hold +0.029 ns (both modes, ss and ff), power 110.33 mW, cell area 456,783 um2
  clk insertion 3.388 ns, skew 0.552 ns; pclk 3.275 ns, 0.384 ns at ss (clock tree check on
  sign-off parasitics); edge 121.5 ps at tt (sign-off)
  global route 30 tracks over (limit 50), router 0 markers, 27,165 cells after synthesis

Project checks
--------------

make -k of the checks in mk/checks.mk on the main build's final database, with the sign-off run's
parasitics for the clock tree check:

::

  clock tree: PASS         clk 3.388 / 0.552 ns, 6,213 sinks, 18 of 18 SRAM clock pins; pclk 3.275 / 0.384 ns, 90 sinks
  clock trunk layers: PASS 0 segments off met3 and met4 beyond pin access (clk 334, pclk 14 trunk nets)
  padding: PASS            13,445 cells, none with less than one free site beside them
  reset trees: PASS        rst_n 7, presetn 3, scan_en 12 levels; 7,780 pins on their own trees
  scan shift: PASS         6,284 flops on eight chains (786 x 4, 785 x 4), each shifted as stitched
  reset four-state: PASS   RTL and netlist
  reserved tracks: FAIL    459 block shapes on the strips, every one on the net of an SRAM pin, and 161 SRAM pins in use on them (listed)

Hand-off
--------

``make handoff HANDOFF_ECO=0`` on the main build wrote the GDS, abstract, netlists, parasitics,
constraints and the timing models at three corners, and read each back: every read-back passed,
each model within 0.02 ns of flat timing. At the pins, rst_n's release is needed 3.081 ns ahead
of the clk edge at ss, presetn -2.404 ns, and remote_sync has -1.586 ns of setup and 2.317 ns of
hold. On the hand-off parasitics clk's latest and earliest arrivals at ss are 3.280 and 2.728 ns
and pclk's 3.222 and 2.837 ns; the integration notes give all three corners.

ECO 1
-----

``make eco-final`` in a worktree of faf7a58 (eco/base_def.sha256 naming this block, the model
patch's context following the model notes' new wording) ran the ECO's stages on the release
layout: the patches applied at --fuzz=0, the base check passed, its legalisations moved 87 and then
94 cells over 12 rows (one by 396.6 um, since no place was free nearer), and the route ended with 78 markers of
the whole layout. The route ECO's first figures were -8.218 ns of setup, 196 pins over a slew
limit, 4 over a capacitance limit and 4 antenna nets; its repair rounds changed no cell on the
worst path, and the stage was stopped in its first round. The worst path ends at
u_crossbar/u_sector0/write_magnitude[6]: the ECO's new cells in sector 0 stand far apart, joined
by repair buffers with edges of 0.42 to 0.54 ns, so its data arrives at 22.67 ns. This is the
cause found in run clock-gating (the crossbar strip beside the sectors' store stages is full), and
the untried step named there, room kept in that strip in the base layout, was not taken in this
release. No except list, ECO sign-off, ECO-netlist bench of the layout or leaf edge exists for it.

ECO scripts and patches
-----------------------

The block layout of release 1.6 needs no ECO or metal change of its own; ECO 1's patches and
stages stay in the tree for the ECO 1 build, and no other ECO script is tied to an earlier layout.
