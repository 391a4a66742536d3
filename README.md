# Topsail-ULC

Topsail-ULC is one band slice of the uplink of a DAS head-end: a 64-branch polyphase filter bank
and a 64-point FFT split each of four remote links into 64 channels of 300 kHz, an energy detector
gates every channel of every remote, and a summing crossbar adds the gated channels into two
sector sums in block floating point. It runs at 76.8 MHz on sky130 (sky130_fd_sc_hd), with
about 25,500 standard cells and nine 256 x 32 SRAMs, and goes through sign-off as one flat block. An APB3
target on its own 50 MHz clock holds thresholds, masks, routing and counters.

![Layout](doc/layout/topsail_ulc.png)

Release 1.3 is commit 46bbe0f. It adds ECO 1, the round peak registers
PEAK<s> (0x050 + 4s), to the routed layout of release 1.2 by scripted stages (specification, ECO 1:
round peak registers), and signs it off under its own configuration, topsail_ulc_eco1; its layout
is that of commit bc4c048, whose flow inputs 46bbe0f leaves unchanged. In a clean clone of
bc4c048, `make signoff SIGNOFF_FLAGS=--record` built release 1.2's layout again byte for byte (its
final DEF as commit 5583891 wrote it), built the ECO on it, and ended `SIGNOFF PASS topsail_ulc: 29
passed` and `SIGNOFF PASS topsail_ulc_eco1: 30 passed`; the record check compares no figure in such
a run, and the figures it wrote are release 1.3's runs/signoff.csv. `signoff run --release`, once
on each configuration in that clone brought to commit 46bbe0f, ended `SIGNOFF PASS topsail_ulc: 30
passed` and `SIGNOFF PASS topsail_ulc_eco1: 31 passed`, each with its record 17 of 17
(runs/release-1-3.rst). The project's own checks passed on both layouts but for one
manufacturability rule, shapes on the reserved met4 tracks at the SRAM
pins, which stays open on both as in release 1.2 and is listed in signoff/pending; ECO 1 adds no
shape on those strips. Release 1.2 (commit 5583891) stays the layout without PEAK<s>; releases 1.1
and 1.0 were commits df2e3ae and 3b20ba6. The outline, 2,037.8 x 1,273.0 um, is fixed at the RTL
freeze.

## Targets and results

Figures of the release 1.2 layout come from its --release sign-off in a clean clone of commit
32f8be4 (runs/release-1-2.rst), those of ECO 1 from the sign-off and the project's own checks in
the clean clone of commit bc4c048 (runs/eco1.rst).

| Target | Specification | Release 1.2 layout | ECO 1 layout (release 1.3) |
|---|---|---|---|
| Clock | 76.8 MHz (13.02 ns), setup and hold at ss, hold also at ff | setup +0.496 ns (func, ss), hold +0.015 ns | setup +0.417 ns (func, ss), hold +0.019 ns (shift, ff) |
| Throughput, latency | one sample a cycle, at most 420 cycles | 1.0, 354 cycles | 1.0, 354 cycles |
| PEAK<s> registers | peak(n) and saturation of the last round | not present (0x050 and 0x054 unmapped) | every case of the peak test met; gate simulation and equivalence of the final netlist pass |
| Port delays | 5.9 ns in, 6.5 ns out, APB 8 ns | met | met |
| Clock slew at the flops | at most 150 ps at tt | 89.1 ps | 144.7 ps |
| Reserved met4 tracks | zero shapes | **458 block shapes** on the nets of the **161 SRAM pins** on the strips | **458**, none added |
| Clock trunks on met3 and met4 | zero segments off them | 0 | 0 |
| Padding, reset and scan-enable trees | every cell; at most 8, 3 and 11 levels | met | met (12,870 cells; 8, 3 and 11 levels) |
| Scan chains | eight, lengths within one | 785 x 7 and 784 | 797 x 4 and 798 x 4, every chain shifted |
| Global route, DRC, LVS, router, antenna | clean | clean | clean |
| Slew and load | none over | none | none |
| Frozen base layout | ports, pins, outline, placement, clock tree, met5 | - | all kept: 0 cells moved, 7 base drivers resized in place |
| ECO goals | cells added, removed, resized, moved; nets rerouted | - | 1,660 of 1,714; 426 of 426; 7 of 10; 0 of 0; 4,975 of 7,500 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (--release), 30 passed | SIGNOFF PASS (--release), 31 passed |

## Building and testing

The project needs the sign-off command `signoff`, the sky130A PDK with the sky130_sram_macros under
`$PDK_ROOT`, the team's synthesis, place-and-route, simulation and equivalence tools, which
tools/README.rst lists with their versions and steps, and OpenROAD, whose extractor the flow uses on
the routed layout as sign-off does, and KLayout for the GDS merge. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the testbench with coverage and mutants, the model's tests, the counter's unit run, synthesis, the flow through detailed placement with its checks, equivalence with the RTL, the early sign-off run, and the project's own checks that need no routing (scan shift, padding, four-state reset, reset trees, and every check's bad inputs) |
| `make place` | Synthesis and the layout stages through detailed placement, into build/flow |
| `make signoff` | Every stage of both layouts to GDS, the whole sign-off of each under its own configuration, and the project's own checks on both |
| `make handoff` | The GDS, abstract, timing models, netlists, parasitics, constraints, pin order and rule script of both layouts, each read back once (the models at every corner) |
| `make eco-final` | ECO 1's layout on the routed base layout: the patched sources, their synthesis, the patch and its layout stages |
| `make handoff-eco` | The same views of ECO 1's layout alone |
| `make picture` | The layout picture above, from the routed DEF |

build/ is a link to a folder outside the checkout. Stages are redone when the content of their
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| doc/ | The specification (plan.rst), the interface (interface.rst), the design review table and the integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | The bit-exact reference model and the generators of the coefficient and twiddle ROMs |
| tb/ | The self-checking top-level testbench |
| tests/ | The model's tests, test vectors and the bad inputs of the project's own checks |
| constraints/ | One SDC per mode, func and shift |
| flow/ | The layout stages and the rule script |
| scripts/ | The project's own checks and the CI steps |
| signoff/ | The sign-off configuration, the specification's limits and the list of open items |
| runs/ | The table of runs and a record of each run that decided something |
| tools/ | Everything particular to the team's tools |
