# Topsail-ULC

Topsail-ULC is one band slice of the uplink of a DAS head-end: a 64-branch polyphase filter bank
and a 64-point FFT split each of four remote links into 64 channels of 300 kHz, an energy detector
gates every channel of every remote, and a summing crossbar adds the gated channels into two
sector sums in block floating point. It runs at 76.8 MHz on sky130 (sky130_fd_sc_hd), with
about 25,500 standard cells and nine 256 x 32 SRAMs, and goes through sign-off as one flat block. An APB3
target on its own 50 MHz clock holds thresholds, masks, routing and counters.

![Layout](doc/layout/topsail_ulc.png)

Release 1.3 is commit @RELEASE@. It holds two layouts, each signed off under its own
configuration: release 1.2's layout, which a clean build of this checkout writes again byte for
byte, and ECO 1, which adds the round peak registers PEAK<s> (0x050 + 4s) to that routed layout by
scripted stages (specification, ECO 1: round peak registers). `make signoff` from a clean checkout
builds both, signs off both and runs the project's own checks on both layouts. @VERDICTS@
One of the manufacturability rules, which the project's own checks measure, stays open on both
layouts: shapes on the reserved met4 tracks at the SRAM pins, listed with its figure, attempts and
cause in signoff/pending, so `make signoff` exits non-zero; ECO 1 adds no such shape. runs/signoff.csv
holds the main figures of both configurations. Releases 1.2, 1.1 and 1.0 were commits 5583891,
df2e3ae and 3b20ba6. The outline, 2,037.8 x 1,273.0 um, is fixed at the RTL freeze.

## Targets and results

Figures come from the whole sign-off of each layout and the project's own checks on it in the
clean checkout of release 1.3 (runs/release-1-3.rst), unless the row says otherwise.

| Target | Specification | Release 1.2 layout | ECO 1 layout |
|---|---|---|---|
| Clock | 76.8 MHz (13.02 ns), setup and hold at ss, hold also at ff | setup +0.496 ns (func, ss), hold +0.015 ns (shift, ff) | setup @E_SETUP@, hold @E_HOLD@ |
| Throughput | one complex sample a cycle | 1.0 sample a cycle (testbench) | 1.0 sample a cycle (testbench) |
| Latency | at most 420 cycles, equal every round | 354 cycles in every round | 354 cycles in every round |
| PEAK<s> registers | peak(n) and saturation of the last round (ECO 1) | not present (0x050 and 0x054 unmapped) | every case of the peak test met, on the patched sources and the ECO's netlists |
| Port delays | 5.9 ns in, 6.5 ns out, APB 8 ns | met (sign-off timing) | met (sign-off timing) |
| Clock insertion and skew at ss | at most 3.5 ns and 0.6 ns | 3.072 and 0.462 ns | @E_TREE@ |
| Static IR drop | at most 3% per rail | 0.065% | @E_IR@ |
| Reserved met4 tracks | zero shapes | **458 block shapes**, all on the nets of the **161 SRAM pins** on the strips | **@E_STRIPS@ block shapes**, none added |
| Clock trunks on met3 and met4 | zero segments off them | 0 runs beyond pin access | 0 runs beyond pin access |
| Padding on cells of five or more signal pins | every cell | every cell (12,576) | every cell (@E_PAD@) |
| Reset and scan-enable trees | at most 8, 3 and 11 levels | 8, 3 and 11 levels, every pin on its own tree | @E_TREES@ |
| Scan chains | eight, lengths within one | 785 x 7 and 784 | @E_SCAN@ |
| Global route, DRC, LVS, router | clean | clean | clean |
| Antenna, slew, load | none over | none at any corner in either mode | @E_ELEC@ |
| ECO changes | goals of the specification | - | @E_GOALS@ |
| Sign-off | SIGNOFF PASS | @B_VERDICT@ | @E_VERDICT@ |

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
| `make handoff` | The GDS, abstract, timing models, netlists, parasitics, constraints, pin order and rule script, each read back once (the models at every corner) |
| `make eco-final` | ECO 1's layout on the routed base layout: the patched sources, their synthesis, the patch and its layout stages |
| `make handoff-eco` | The same views of ECO 1's layout |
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
