# Topsail-ULC

Topsail-ULC is one band slice of the uplink of a DAS head-end: a 64-branch polyphase filter bank
and a 64-point FFT split each of four remote links into 64 channels of 300 kHz, an energy detector
gates every channel of every remote, and a summing crossbar adds the gated channels into two
sector sums in block floating point. It runs at 76.8 MHz on sky130 (sky130_fd_sc_hd), with
about 27,600 standard cells and nine 256 x 32 SRAMs, and goes through sign-off as one flat block. An APB3
target on its own 50 MHz clock holds thresholds, masks, routing and counters.

![Layout](doc/layout/topsail_ulc.png)

Release 1.7 is the layout of commit 6c6d874 (the block's layout built from later commits is the
same, as eco/base_def.sha256 names). It mends the APB target's handshake of the two resets, so that
a transfer after pclk has stopped and started again around presetn and rst_n either completes
normally or completes with apb_pslverr and has no effect. The design is not signed off. The
project's reserved-track check
fails: 460 block shapes and 161 SRAM pins lie on the reserved strips. ECO 1, the round peak
registers PEAK<s>, is built on the release 1.7 block, with crossbar sector 0's new logic in the
crossbar strip's free rows (runs/eco1-fence.rst). Its layout routes clean, but misses setup by 0.113
ns on three paths from sector 0 to the register file, one clock leaf's edge reads 158.5 ps against
150, and it adds 1,995 cells against the goal of 1,714 and removes 438 against 426. Every failing
item of both stands in signoff/pending with its figure. The sign-off command passes on the block
configuration (SIGNOFF PASS, runs/release-1-7.rst), which meets the power goal of 116.0 mW at 109.97
mW, and release 1.4 (ad56a75, layouts of 8d4a079) stays the latest ECO 1 layout whose sign-off
missed only the power goal (118.08 mW against 116.0 mW).
Release 1.6 was 4a103c2 and release 1.5 7b03d15; release 1.3 (46bbe0f) was the last in which the
command passed on both configurations; 1.2, 1.1 and 1.0 were 5583891, df2e3ae and 3b20ba6. The
outline, 2,037.8 x 1,273.0 um, is fixed at the RTL freeze. Release 1.7's block is a new run of the
flow from the RTL, not an ECO of an earlier layout, so no ECO or metal-change script in the tree is
tied to an earlier layout; ECO 1's patches and stages (eco/, mk/eco.mk) build ECO 1 on the present
block.

## Targets and results

Release 1.6's figures are from the sign-off of commit 4a103c2 (runs/release-1-6.rst), release
1.7's from the clean clone of commit 6c6d874 (runs/release-1-7.rst), release 1.4's ECO 1 from the
clean clone's make signoff (runs/release-1-4.rst), release 1.7's ECO 1 from the sign-off of its
layout and the project's checks on it (runs/eco1-fence.rst). Bold marks a miss.

| Target | Specification | Block 1.6 | Block 1.7 | ECO 1 1.4 | ECO 1 1.7 |
|---|---|---|---|---|---|
| Power on the workload at tt | at most 116.0 mW | 110.33 mW | 109.97 mW | **118.08 mW** | 110.77 mW |
| Clock | 76.8 MHz (13.02 ns), setup at least +0.35 ns at ss | +0.483 ns | +0.709 ns | +0.388 ns | **-0.113 ns** |
| Hold | met at ss and ff in both modes | +0.029 ns | +0.058 ns | +0.064 ns | +0.058 ns |
| Throughput, latency | one sample a cycle, at most 420 cycles | 1.0, 354 | 1.0, 354 | 1.0, 354 | 1.0, 354 |
| clk insertion, skew at ss | at most 3.5 and 0.6 ns | 3.388, 0.552 ns | 3.313, 0.473 ns | 3.175, 0.529 ns | 3.370, 0.492 ns |
| pclk insertion, skew at ss | at most 3.5 and 0.6 ns | 3.275, 0.384 ns | 3.214, 0.401 ns | not measured | 3.227, 0.400 ns |
| Clock edge at the flops | at most 150 ps at tt | 121.5 ps | 122.7 ps | 146.2 ps | **158.5 ps** |
| Flops behind a clock gate | | 3,425 of 6,284 | 3,425 of 6,286 | | |
| Standard cell area | | 456,783 um2 | 449,245 um2 | 415,433 um2 | 461,548 um2 |
| PEAK<s> registers | peak and saturation of the last round | not present | not present | every case met | every case met |
| Reserved met4 tracks | zero shapes | **459** | **460** | **445**, none added | **460**, none added |
| Clock trunks on met3 and met4 | clk and pclk | met | met | clk's met, pclk's not measured | met |
| Padding, reset and scan-enable trees, scan chains | as specified | met | met | met | met |
| Global route, DRC, LVS, router, antenna, slew and load | clean | clean | clean | clean | clean |
| The sign-off command | SIGNOFF PASS | PASS | PASS | **OPEN (power)** | **OPEN (setup, clock edge, cells added and removed, record)** |
| Signed off | the command and the project's checks pass | **no** (reserved tracks, ECO 1) | **no** (reserved tracks, ECO 1) | **no** | **no** |

## Building and testing

The project needs the sign-off command `signoff`, the sky130A PDK with the sky130_sram_macros under
`$PDK_ROOT`, the team's synthesis, place-and-route, simulation and equivalence tools, which
tools/README.rst lists with their versions and steps, and OpenROAD, whose extractor the flow uses on
the routed layout as sign-off does, and KLayout for the GDS merge. Nothing else is downloaded.

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): the testbench with coverage and mutants, the model's tests, the counter's unit run, synthesis, the flow through detailed placement with its checks, equivalence with the RTL, the early sign-off run, and the project's own checks that need no routing (scan shift, padding, four-state reset, reset trees, and every check's bad inputs) |
| `make place` | Synthesis and the layout stages through detailed placement, into build/flow |
| `make signoff` | Every stage of both layouts to GDS, the whole sign-off of each under its own configuration, and the project's own checks on both. On release 1.7 the block's verdict is SIGNOFF PASS and ECO 1's SIGNOFF OPEN, every failing item being listed in signoff/pending; the target exits non-zero, since the project's reserved-track check fails on both layouts (listed) |
| `make handoff` | The GDS, abstract, timing models, netlists, parasitics, constraints, pin order and rule script of both layouts, each read back once (the models at every corner); `HANDOFF_ECO=0` for the block's alone |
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
