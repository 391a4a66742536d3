Release 1.7
===========

Release 1.7 mends the APB target's handshake of the two resets where pclk stops after presetn. Its
block layout is that of commit 6c6d874, one run of the flow from the new RTL with release 1.6's flow
unchanged; the commits after it change records, documents and ECO 1's base, and no input of the
block's flow. A clean clone of 6c6d874 built the same final DEF as the main build. ECO 1 is not
carried onto this block (below), so only the block configuration was signed off.

The RTL change
--------------

The clk half ended its reset request, after its minimum hold of 16 clk cycles, on the pclk half's
acknowledge or on the pclk half's reset request. That request is set by presetn and lasts after
presetn until the pclk half has taken the clk half's reset acknowledge, so a pclk that stops in
that interval keeps it high while the pclk half's acknowledge synchronizer already holds an
acknowledge from before the next rst_n. When pclk started again, its first edges began a transfer
before the pclk half saw the clk half in reset; the clk half had meanwhile ended its request on the
old level, took the request toggle (the write took effect although it completed with
apb_pslverr) and took its return as a second transfer, which left the toggles out of step and
gave the next read the held read data.

The clk half now ends its request on the pclk half's acknowledge or on that half's own reset, seen
through a two-stage synchronizer (u_pclk_released_sync) of the pclk domain's synchronized presetn
(specification, Resets). The new crossing is listed with the handshake's synchronizers in the
sign-off configuration, and sign-off's crossings check takes it as such. The testbench gained
task pclk_stop_after_apb_reset, run nine times in test apb_reset with pclk released 180 to 244 ns
after the release of rst_n, and the testbench's pclk_held; both files are unchanged from the copy
that sign-off's lock check compares them with.

- With release 1.6's RTL and the new testbench, ``make bench`` (sign-off's lock, design and bench
  groups) fails test apb_reset with 5 errors, the first "register 008 reads 00000063, expected
  000000ff", and ECO 1's patched sources fail the same test on their netlist (``make
  eco-patched-bench``, 1 of 12 runs, the same first error).
- With the change, ``make bench`` passes 15 of 15 items and ECO 1's patched sources pass 12 of 12
  runs on their new netlist (``make eco-synth eco-patched-bench``), with the patches applied at
  --fuzz=0.
- Sign-off's bench, coverage, mutants, gate-level simulation, equivalence and crossings pass on
  the release layout (below): mutants 96.7 % killed, 85.0 % of the control mutants, with the same
  four survivors as release 1.6 (runs/mutants.rst); lines 95.7 %, branches 92.9 %.

The cases run are those of the testbench. No sweep of stop and restart phases beyond its nine
restarts was run here.

Layout
------

One run of ``make final`` on 6c6d874, 8 threads. Its figures, the flow's own and then sign-off's:

::

  flow:     setup +0.708 ns, hold +0.027 ns; clk 3.313 / 0.473 ns, pclk 3.214 / 0.401 ns at ss
            (its own extraction); global route 8 tracks over (limit 50); router 0 markers
  sign-off: setup +0.709 ns, hold +0.058 ns (both modes, ss and ff), power 109.97 mW,
            cell area 449,245 um2, edge 122.7 ps at tt, 27,409 cells after synthesis,
            wire 1.897e6 um, router 0 markers, DRC 0, LVS clean
  block final DEF  sha256 451871ab69eeaf49...  the same in the main build, the clean clone and eco/base_def.sha256

The flow's own extraction and sign-off's parasitics give the same clock figures on this layout
(release 1.6 read clk skew 0.631 ns on the flow's extraction against 0.552 ns on sign-off's). pclk's
delay at its pin is eight clkbuf_2 (release 1.6: ten): the tree stage adds them until pclk's mean
arrival, as it estimates it there, is within one cell of its lead before clk's.

Verdicts
--------

``signoff run signoff/topsail_ulc.toml --out build/signoff`` on the main build of 6c6d874, beside
the repository, before the record was written:

::

  SIGNOFF FAIL topsail_ulc (not signed off): 29 passed; failed: record
          fail excepted_endpoints: 1862, recorded as 1860 (within 0.02)
          fail wire_length_um: 1.897e+06, recorded as 1.9596e+06 (within 3.92e+04)

Then, in a clean clone of 6c6d874 with ECO 1's new base (75714e9) beside the repository, which
built the block from scratch, ``signoff run signoff/topsail_ulc.toml --record``, which wrote
runs/signoff.csv's block rows (committed after it), and ``--release`` against those rows:

::

  SIGNOFF PASS topsail_ulc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       17 of 17 items passed

With those rows committed (504f188), the same command on the main build gave:

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` was not used: it builds ECO 1's layout first, which does not close on this block.
The command's PASS does not sign the design off: the project's reserved-track check fails, and ECO
1 has no layout (below).

Project checks
--------------

make -k of the checks in mk/checks.mk on the main build's final database, with the sign-off run's
parasitics (build/signoff/parasitics/ss_100C_1v60.spef) for the clock tree check:

::

  clock tree: PASS         clk 3.313 / 0.473 ns, 6,215 sinks, 18 of 18 SRAM clock pins; pclk 3.214 / 0.401 ns, 90 sinks
  clock trunk layers: PASS 0 segments off met3 and met4 beyond pin access (clk 305, pclk 12 trunk nets)
  padding: PASS            13,393 cells, none with less than one free site beside them
  reset trees: PASS        rst_n 8, presetn 3, scan_en 12 levels; 7,784 pins on their own trees
  scan shift: PASS         6,286 flops on eight chains (786 x 6, 785 x 2), each shifted as stitched
  reset four-state: PASS   RTL and netlist
  reserved tracks: FAIL    460 block shapes on the strips, every one on the net of an SRAM pin, and 161 SRAM pins in use on them (listed)

rst_n's tree reaches its limit of 8 levels (release 1.6: 7).

Hand-off
--------

``make handoff HANDOFF_ECO=0`` on the main build wrote the GDS, abstract, netlists, parasitics,
constraints and the timing models at three corners, and read each back: every read-back passed,
each model within 0.02 ns of flat timing. At the pins, rst_n's release is needed 2.657 ns ahead
of the clk edge at ss, presetn -2.615 ns, and remote_sync has -1.765 ns of setup and 2.390 ns of
hold. On the hand-off parasitics clk's latest and earliest arrivals at ss are 3.237 and 2.764 ns
and pclk's 3.154 and 2.753 ns; the integration notes give all three corners.

ECO 1
-----

``make eco-final`` in the main build of 75714e9 (eco/base_def.sha256 naming this block) ran the
ECO's stages on the release layout: the patches applied at --fuzz=0, the base check passed, and
its legalisations moved 56 and then 160 cells over 12 rows (one by 307.6 um and one by 265.3 um,
since no place was free nearer). After placement the worst path ran from
u_crossbar/u_sector0/store_i[15] to u_crossbar/u_sector0/write_magnitude[13] at -1.696 ns. The
route ended with 4 markers of the whole layout, all met2 shorts at x = 1,985 to 1,992 um, y = 957
to 960 um, in the crossbar strip. The route ECO began at -3.994 ns of setup with 525 pins at or
over a limit; after 12 rounds it stood at -3.922 ns with 357 pins, round 13 was undone, and the
stage was stopped there, since it was not converging. This is the cause found in runs
clock-gating and release-1-6 (the crossbar strip beside the sectors' store stages is full); the
untried step named there, room kept in that strip in the base layout, was not taken in this
release, which mends the reset handshake alone. No except list, ECO sign-off, ECO-netlist bench
of the layout or leaf edge exists for it.

ECO scripts and patches
-----------------------

The block layout of release 1.7 is a new run of the flow, not an ECO of release 1.6's layout, and
needs no ECO or metal change of its own; ECO 1's patches and stages stay in the tree for the ECO 1
build, and no other ECO script is tied to an earlier layout.
