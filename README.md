# Topsail-ULC

Topsail-ULC is one band slice of the uplink of a DAS head-end: a 64-branch polyphase filter bank
and a 64-point FFT split each of four remote links into 64 channels of 300 kHz, an energy detector
gates every channel of every remote, and a summing crossbar adds the gated channels into two
sector sums in block floating point. It runs at 76.8 MHz on sky130 (sky130_fd_sc_hd), with
about 25,800 standard cells and nine 256 x 32 SRAMs, and is signed off as one flat block. An APB3
target on its own 50 MHz clock holds thresholds, masks, routing and counters.

![Layout](doc/layout/topsail_ulc.png)

The block is **not signed off**. The RTL and its testbench pass, and the whole sign-off has run on
a routed GDS, but routing through the channels between the SRAM columns is not yet clean. Every
open item is listed with its figure in signoff/pending.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock | 76.8 MHz (13.02 ns) at ss_100C_1v60 | placed: +0.68 ns worst setup slack; routed: -0.054 ns | runs/place-trial.rst; runs/signoff-first.rst |
| Throughput | one complex sample a cycle | 1.0 sample a cycle | testbench, run workload |
| Latency | at most 420 cycles, equal every round | 354 cycles in every round and run | testbench, every run |
| Input delay, remote ports | 5.9 ns | constrained, met at placement | constraints/func.sdc |
| Output delay, sector ports | 6.5 ns | constrained, met at placement | constraints/func.sdc |
| APB input and output delay | 8 ns | constrained, met at placement | constraints/func.sdc |
| Clock insertion at ss | at most 3.5 ns | 3.04 ns placed trial, 3.44 ns routed | runs/place-trial.rst, runs/route-first.rst |
| Clock skew at ss | at most 0.6 ns | 0.17 ns placed trial, 0.47 ns routed | runs/place-trial.rst, runs/route-first.rst |
| Static IR drop | at most 3% per rail | 0.07% | runs/signoff-first.rst |
| Utilization | 45% at a 1.6 : 1 outline | 45.0%, die 2,042.4 x 1,275.7 um | runs/place-trial.rst |
| Reserved met4 tracks | zero shapes | 722 shapes, 178 of them SRAM pins in use | runs/signoff-first.rst |
| Clock trunks on met3 and met4 | zero segments off them | 2,205 segments | runs/signoff-first.rst |
| Padding on cells of five or more signal pins | every cell | every cell (12,654 checked) | scripts/check_padding.tcl on the placed design |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | runs/signoff-first.rst |

## Building and testing

The project needs the sign-off command `signoff`, the sky130A PDK with the sky130_sram_macros under
`$PDK_ROOT`, and the team's synthesis, place-and-route, simulation and equivalence tools, which
tools/README.rst lists with their versions and steps. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the testbench with mutants, the model's tests, synthesis, the flow through detailed placement with its checks, equivalence with the RTL, the early sign-off run and the project's own checks |
| `make place` | Synthesis and the layout stages through detailed placement, into build/flow |
| `make signoff` | Every stage to GDS, the whole sign-off in both modes and the project's own checks |
| `make handoff` | The GDS, abstract, timing models, netlist, parasitics and constraints |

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
