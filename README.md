# Topsail-ULC

Topsail-ULC is one band slice of the uplink of a DAS head-end: a 64-branch polyphase filter bank
and a 64-point FFT split each of four remote links into 64 channels of 300 kHz, an energy detector
gates every channel of every remote, and a summing crossbar adds the gated channels into two
sector sums in block floating point. It runs at 76.8 MHz on sky130 (sky130_fd_sc_hd), with
about 25,500 standard cells and nine 256 x 32 SRAMs, and goes through sign-off as one flat block. An APB3
target on its own 50 MHz clock holds thresholds, masks, routing and counters.

![Layout](doc/layout/topsail_ulc.png)

Release 1.2 is commit 5583891. Its whole sign-off, run by `make signoff` from a clean checkout of
that commit, ends `SIGNOFF PASS`: the RTL and its testbench, equivalence, timing in both modes at
every corner, routing from a global route without overflow and with no router marker, DRC, LVS,
antennas, slew and load limits, the power grid and its drop. One of the manufacturability rules,
which the project's own checks measure, stays open: shapes on the reserved met4 tracks at the SRAM
pins, listed with its figure, attempts and cause in signoff/pending, so `make signoff` exits
non-zero. `signoff run --release` on the same checkout also ended `SIGNOFF PASS`. runs/signoff.csv
holds the main figures, written by the --record option of a sign-off of the same layout (commit
b28ef62). Releases 1.1 and 1.0 were commits df2e3ae and 3b20ba6. The outline, 2,037.8 x 1,273.0
um, is fixed at the RTL freeze.

## Targets and results

Figures come from the whole sign-off of release 1.2 and the project's own checks on the same layout
(runs/release-1-2.rst), unless the row says otherwise.

| Target | Specification | Result |
|---|---|---|
| Clock | 76.8 MHz (13.02 ns), setup and hold at ss, hold also at ff | met in both modes at every corner: setup +0.496 ns (func, ss), hold +0.015 ns (shift, ff) |
| Throughput | one complex sample a cycle | 1.0 sample a cycle (testbench, run workload) |
| Latency | at most 420 cycles, equal every round | 354 cycles in every round of every run (testbench) |
| Input delay, remote ports | 5.9 ns | met (sign-off timing) |
| Output delay, sector ports | 6.5 ns | met (sign-off timing) |
| APB input and output delay | 8 ns | met (sign-off timing) |
| Clock insertion at ss | at most 3.5 ns | 3.072 ns on the sign-off parasitics (project's check) |
| Clock skew at ss, without derates | at most 0.6 ns | 0.462 ns (project's check) |
| Static IR drop | at most 3% per rail, 4 mW per SRAM | 0.065% (estimate: the SRAM has a typical view only) |
| Outline | 45% at a 1.6 : 1 outline, fixed at the RTL freeze | die 2,037.8 x 1,273.0 um; 42.2% of the core less the macros with their halos |
| Reserved met4 tracks | zero shapes | **458 block shapes** outside the macros, all on the nets of the **161 SRAM pins** in use on the strips |
| Clock trunks on met3 and met4 | zero segments off them | 0 runs beyond pin access (2,883 pin-access segments reported apart) |
| Padding on cells of five or more signal pins | every cell | every cell (12,576 checked) |
| Reset and scan-enable trees | at most 8, 3 and 11 levels (clk reset, pclk reset, scan_en) | 8, 3 and 11 levels; every reset, set and scan-enable pin on its own tree |
| Global route, DRC, LVS, router | clean | no overflow, no DRC marker, LVS clean, no router marker |
| Antenna, slew, load | none over | none at any corner in either mode |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

## Building and testing

The project needs the sign-off command `signoff`, the sky130A PDK with the sky130_sram_macros under
`$PDK_ROOT`, the team's synthesis, place-and-route, simulation and equivalence tools, which
tools/README.rst lists with their versions and steps, and OpenROAD, whose extractor the flow uses on
the routed layout as sign-off does, and KLayout for the GDS merge. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the testbench with coverage and mutants, the model's tests, the counter's unit run, synthesis, the flow through detailed placement with its checks, equivalence with the RTL, the early sign-off run, and the project's own checks that need no routing (scan shift, padding, four-state reset, reset trees, and every check's bad inputs) |
| `make place` | Synthesis and the layout stages through detailed placement, into build/flow |
| `make signoff` | Every stage to GDS, the whole sign-off in both modes and the project's own checks |
| `make handoff` | The GDS, abstract, timing models, netlists, parasitics, constraints, pin order and rule script, each read back once (the models at every corner) |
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
