Release 1.5
===========

Release 1.5 gates the datapath's clocks (specification, Clock gating; run clock-gating). Its block
layout is that of commit 7b03d15, which a clean clone beside the repository built from scratch;
the commits after it add records and documents and change no flow input. ECO 1 is not carried onto
this block (run clock-gating), so only the block configuration was signed off; ECO 1 stays open
in signoff/pending, and release 1.4 keeps the latest ECO 1 layout.

Verdicts
--------

``make final`` in a clean clone of 7b03d15, then ``signoff run signoff/topsail_ulc.toml --record``
in a second clone of the same commit beside the repository, on a copy of that build (the first
clone stood outside the repository's folder, where the lock check had nothing to compare):

::

  SIGNOFF PASS topsail_ulc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote runs/signoff.csv's block rows, committed after it. ``make signoff`` was not used: it
builds ECO 1's layout first, which does not close on this block. The record check is not
applicable in a --record run; ``signoff run --release`` on the same build then judged it against
the committed figures:

::

  SIGNOFF PASS topsail_ulc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       17 of 17 items passed (against the rows that the --record run wrote)

Layout
------

::

  block final DEF  sha256 b81a878115020d21...  the same in the main build, both clean clones and eco/base_def.sha256
  setup +0.438 ns, hold +0.044 ns (both modes, ss and ff), power 111.15 mW, cell area 457,227 um2
  clk insertion 3.498 ns, skew 0.429 ns at ss (clock tree check); edge 120.8 ps at tt (sign-off)
  global route 13 tracks over (limit 50), router 0 markers, 27,564 cells after synthesis

Project checks
--------------

In the clean clone, make -k of the checks in mk/checks.mk on the final database, with the sign-off
run's parasitics for the clock tree check:

::

  clock tree: PASS         insertion 3.498 ns, skew 0.429 ns, 6,213 sinks, 18 of 18 SRAM clock pins
  clock trunk layers: PASS 0 segments off met3 and met4 beyond pin access (337 trunk nets)
  padding: PASS            13,262 cells, none with less than one free site beside them
  reset trees: PASS        rst_n 8, presetn 3, scan_en 12 levels; 7,780 pins on their own trees
  scan shift: PASS         6,284 flops on eight chains (786 x 4, 785 x 4), each shifted as stitched
  reset four-state: PASS   RTL and netlist
  reserved tracks: FAIL    463 block shapes on the strips, every one on the net of an SRAM pin (listed)

Hand-off
--------

``make handoff HANDOFF_ECO=0`` in the first clean clone wrote the GDS, abstract, netlists,
parasitics, constraints and the timing models at three corners, and read each back: every
read-back passed, each model within 0.02 ns of flat timing. At the pins, rst_n's release is needed
3.533 ns ahead of the clk edge at ss (5.18 ns in release 1.3, 6.18 ns in release 1.4, whose sizing
for power had taken its repeaters down), and presetn -1.541 ns. On the hand-off parasitics clk's
latest and earliest arrivals at ss are 3.425 and 2.995 ns and pclk's 3.396 and 3.043 ns; the
integration notes give all three corners.

The job's items
---------------

- RTL, specification, review and mutants: in run clock-gating and runs/mutants.rst.
- ECO 1 carried onto the new block: not done. The patch applies unchanged and its stages run, but
  the route does not close (run clock-gating); no except list, ECO sign-off or ECO-netlist bench.
- Review of release 1.4, item 1 (duplicates merged): done in run clock-gating's commits. Item 2
  (the power round kept only if it pays): it saved 2.2 mW but cost 0.08 ns of setup and a slew
  miss at sign-off, with the goal met without it, so it is off. Item 3 (rst_n's release): 3.53 ns
  at ss, within release 1.3's 5.18 ns.
- Power goal: met, 111.15 mW against 116.0.

Release 1.4 from its own commit
-------------------------------

A clone of commit 8d4a079 (release 1.4's layouts) built the block to its final DEF in this session,
sha256 7ad6e8ed502aad0e..., the file that run release-1-4 records; its ECO 1 stages were started
and stopped during the route, so the ECO 1 layout of release 1.4 was not built again.
