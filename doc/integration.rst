Topsail-ULC integration notes
=============================

Topsail-ULC is delivered to the chip as one flat hard block, one copy per band slice, 2,037.8 x
1,273.0 um with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros in three columns. Its function,
ports and registers are given in the specification and the interface description. These notes
give what the chip needs to place, connect, power and time the block.

Figures are those of release 1.7, whose block layout is that of commit 6c6d874. A figure marked
"sign-off" comes from the whole sign-off of that layout (run release-1-7), and a figure marked
"hand-off" from the views that ``make handoff HANDOFF_ECO=0`` built from the same routed database
(run release-1-7). Release 1.7's ECO 1 layout fails sign-off; section ECO 1 layout gives release
1.4's, whose sign-off missed only the power goal (118.1 mW against 116.0 mW).

Views
-----

``make handoff`` writes every view into ``build/flow/handoff`` from the flow's last routed database,
and reads each one back once in the tool that consumes it (run handoff). The read-back shows that
a view can be used. It is not a sign-off check.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - topsail_ulc.gds
     - The flow's merged GDS, with the kit's cells and the SRAM's own layout, as sign-off DRC and
       LVS read it
   * - Netlist for LVS
     - topsail_ulc.lvs.v
     - Routed netlist with VDD and VSS on every cell, tap and SRAM supply pin (vccd1, vssd1).
       Taps and the 18 antenna diodes are kept. Fill cells hold no device and are left out.
   * - Netlist for timing
     - topsail_ulc.v
     - The same netlist without supplies, taps and fill
   * - Abstract
     - topsail_ulc.lef
     - Pins on their edges and layers, VDD and VSS as met5 pins, obstructions on li1 to met4
       with every free reserved track left open on met4 (see Reserved tracks)
   * - Timing models
     - topsail_ulc_ss_100C_1v60.lib, topsail_ulc_tt_025C_1v80.lib, topsail_ulc_ff_n40C_1v95.lib
     - One session per corner, functional mode (see Timing models)
   * - Parasitics
     - topsail_ulc_ss_100C_1v60.spef, topsail_ulc_tt_025C_1v80.spef, topsail_ulc_ff_n40C_1v95.spef
     - Extracted from the routed block by the same extractor as sign-off, with sky130A's calibre
       rules, max at ss, nom at tt, min at ff, and the kit's cut resistances
   * - Constraints
     - topsail_ulc_func.sdc, topsail_ulc_shift.sdc
     - Each mode's SDC as the timer resolves it on the routed block at ss, in plain SDC
   * - Pin order
     - topsail_ulc.pins
     - Every port with its side, order along the edge, layer and position, generated from the
       routed DEF
   * - Rule script
     - rules.tcl
     - The block's manufacturability rules (see Rule script)
   * - Reserved tracks
     - reserved_tracks.txt
     - Every reserved track with its state (free, macro, block), generated from the GDS

Clocks
------

clk (13.02 ns, 76.8 MHz) clocks the datapath, the register file and all nine SRAMs. pclk (20.0 ns)
clocks the APB target's pclk half and is asynchronous to clk. The block's trees start at its clk and
pclk pins, so the chip balances its own tree to those pins and takes the block's insertion from the
timing models. The figures below are the propagated arrivals at every register clock pin, without
derates, from a zero-slew edge at the pin.

.. list-table:: Insertion and skew (hand-off parasitics)
   :header-rows: 1

   * - Corner
     - clk latest (ns)
     - clk earliest (ns)
     - clk skew (ns)
     - pclk latest (ns)
     - pclk skew (ns)
   * - ss_100C_1v60
     - 3.237
     - 2.764
     - 0.473
     - 3.154
     - 0.401
   * - tt_025C_1v80
     - 1.812
     - 1.561
     - 0.251
     - 1.719
     - 0.215
   * - ff_n40C_1v95
     - 1.189
     - 1.029
     - 0.161
     - 1.123
     - 0.140

clk has 6,215 sinks, SRAM clock pins included, and pclk 90. On sign-off's own parasitics at ss
clk has 3.313 ns of insertion and 0.473 ns of skew, and pclk 3.214 ns and 0.401 ns (the project's
clock tree check, which measures both trees, on the sign-off parasitics), within the
specification's 3.5 ns and 0.6 ns. Most registers stand behind clock gates (specification, Clock
gating), and pclk's gated registers arrive up to 0.40 ns after its others at ss. pclk is delayed
at its pin by eight clkbuf_2 along the south edge, so that its mean arrival at ss is 3.015 ns against
clk's 3.056 ns (sign-off). Four clock leaf buffers without loads (clock_spare_leaf_*) are spares for
ECOs and belong to the clk tree. The models give the same range as min_clock_tree_path and max_clock_tree_path
arcs of each clock pin.

Resets and round sync
---------------------

rst_n resets the clk domain and presetn the pclk domain. Both are active low, asserted
asynchronously and released through a two-stage synchronizer in their own domain, so the chip need
not align them with a clock. The block bounds the release path to one period of its domain, and the
models carry that bound as a setup arc to clk and pclk. There is no hold requirement. In test_mode the
synchronizers pass the pins straight through, and the tester holds both resets released while it
shifts.

The clk synchronizer stands in the FFT band with its reset tree (x = 1,344 um), while the rst_n
pin lies at the west end of the south edge (x = 20 um), so the release of rst_n must reach the pin
2.66 ns ahead of the clk edge at ss (hand-off). A release that comes later is still taken, one clk
cycle later or earlier, since the synchronizer resolves it.

remote_sync must be high in the first cycle of a round at least once after each rst_n release, and
is timed like the remote ports. Pulsing it every round is allowed, since later pulses are ignored.

.. list-table:: Requirements at the pins, from a zero-slew edge at the clock pin (hand-off models)
   :header-rows: 1

   * - Pin
     - Check
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - remote_sync
     - setup to clk
     - -1.765
     - -1.067
     - -0.709
   * - remote_sync
     - hold to clk
     - 2.390
     - 1.390
     - 0.914
   * - rst_n
     - release, setup to clk
     - 2.657
     - 1.428
     - 0.938
   * - presetn
     - release, setup to pclk
     - -2.615
     - -1.412
     - -0.908

Setup and hold are counted from the clock edge at the block's pin, the worse of rise and fall. The large hold and negative
setup follow from the insertion of the block's tree, which the chip must give the same edge.

Port budgets
------------

Input and output delays are counted from the mean arrival of the block's own clock at its
registers. Every port is timed with a sky130_fd_sc_hd__buf_4 as its driver and 10 fF of load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func (ns)
     - shift (ns)
   * - remote*, remote_sync, inputs
     - west
     - clk
     - 0.0 to 5.9
     - 0.0 to 5.9
   * - sector*, outputs
     - east
     - clk
     - 0.0 to 6.5
     - 0.0 to 6.5
   * - apb_* inputs and outputs
     - south
     - pclk
     - 0.0 to 8.0
     - 0.0 to 8.0
   * - scan_in, scan_out[0] to [6]
     - south
     - clk
     - 0.0 to 6.0
     - 0.0 to 6.0
   * - scan_en, test_mode
     - south
     - clk
     - 0.0 to 6.0
     - held at 1
   * - scan_out[7]
     - south
     - pclk
     - 0.0 to 6.0
     - 0.0 to 6.0

The clocks have 13.02 ns (clk) and 20.0 ns (pclk) in the functional mode and 40.0 ns in shift, with
a setup uncertainty of 0.4 ns on clk and 0.6 ns on pclk and 0.05 ns of hold uncertainty on both.
Every clk-pclk crossing goes through a synchronizer or a held handshake and is bounded to 13.02 ns.

Pins and edges
--------------

Remote ports lie on the west edge, remote 0 at the north end and remote 3 at the south, with
remote_sync north of remote 0. Sector ports lie on the east edge, sector 0 north of sector 1. The
APB, the clocks, the resets, test_mode and the scan ports lie on the south edge, with clk at the
middle of the die (x = 1,017.98 um) and pclk at the east end of the APB pins (x = 1,491.78 um).
West and east pins are on met3. South pins are on met2, except clk and pclk, which are on met4, each
on the track after a reserved track, so that the clock trunk leaves them on met3 and met4. The north
edge has none.
topsail_ulc.pins gives each port's order and position (117 west, 103 south, 76 east).

Reserved tracks
---------------

One met4 track in five is reserved for the chip's routes between slices, with centre lines at
x = 0.46 + k x 4.60 um (443 tracks across the die). The block keeps its own wires, vias, straps and
fill at least 0.45 um from a centre line, so a chip wire of least width on it keeps the least
spacing. A track is free when nothing of the block and nothing of an SRAM's abstract lies within
that strip anywhere from the south edge to the north edge.

.. list-table:: Reserved tracks by x (hand-off, from the GDS and the SRAM's abstract)
   :header-rows: 1

   * - x (um)
     - Tracks
     - State
   * - 0.46 to 51.06
     - 12
     - free (west band)
   * - 55.66 to 529.46
     - 104
     - blocked by the west SRAM column
   * - 534.06 to 704.26
     - 38
     - free (tap band)
   * - 708.86 to 1,182.66
     - 104
     - blocked by the middle SRAM column
   * - 1,187.26 to 1,495.46
     - 68
     - free (FFT band)
   * - 1,500.06 to 1,973.86
     - 104
     - blocked by the east SRAM column
   * - 1,978.46 to 2,033.66
     - 13
     - free (east band)

The 131 free tracks are open in the abstract, and every blocked track is under its met4
obstruction. The SRAM's own met4 pins and obstructions lie along its north and south edges and over
x = 107.7 to 396.5 um of its width, so nearly every reserved track across a macro column meets one
of them. Of the 312 blocked tracks, 117 meet only the SRAM's abstract and not its drawn metal, but
the chip's router reads the abstract, so they stay blocked. No block wire closes a track on its own.
reserved_tracks.txt lists each track.

The abstract's met4 obstruction is written with DESIGNRULEWIDTH 0.3, because the router otherwise
keeps the wide-metal spacing of 0.4 um from it and finds no room in a strip of 0.9 um. The block's
own met4 within reach of a free track is narrower than 3 um, which the hand-off check confirms on the
GDS.

Power
-----

The block's supplies are VDD and VSS. They run on met5 straps of 1.6 um across the whole width, 46
of each, every 27.2 um per net and 13.6 um apart (VDD at y = 1,262.08 um and below, VSS at 1,248.48 um
and below), and on met4 straps of 1.6 um, each midway between two reserved tracks, every 46.0 um
per net with VDD and VSS 23.0 um apart (a strap of each net in every band).
The met5 straps are the block's supply pins, and the chip's grid connects to them on met5 or from
above. The SRAMs' vccd1 and vssd1 are tied to VDD and VSS inside the block.

The block's static drop is at most 0.065% on a rail (sign-off, 1.18 mV), measured from its own met5 straps at the
workload's power, against the specification's 3% per rail. The chip's grid adds its own drop on top
of that, which the chip's budget must hold.

Power at tt_025C_1v80 is 110.0 mW at the workload's activity (sign-off). The SRAM has a typical view
only and no power model, so each macro is counted at 4 mW, 36 mW of the total, and the drop figure
rests on that estimate too.

Test
----

test_mode is 1 in every test mode and 0 in functional use. In shift mode (test_mode and scan_en
high) the tester drives clk and pclk from one 25 MHz waveform (40 ns), and eight chains run from
scan_in to scan_out.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
   * - 0 to 5
     - 786 each
     - clk
   * - 6
     - 785
     - clk
   * - 7
     - 785, the last 90 on pclk
     - clk, then pclk behind the lockup latch scan_lockup_7 (sky130_fd_sc_hd__dlxtn_1)

The lockup latch holds the last clk flop's bit for half a cycle, so the skew between clk and pclk in
shift does not decide the chain. No chain ends on the first stage of a synchronizer. The project's
scan shift simulation passes through all eight chains (run release-1-7).

SRAM input slew
---------------

The SRAM's Liberty limits the slew at its address and mask pins (addr0, addr1, wmask0) to 0.04 ns,
the end of its own tables, which no cell of the kit can drive. The rule script drops that limit from
the run-time copy of the Liberty, and these pins are held to the design's set_max_transition of
0.5 ns, the macro's own default for its other inputs. Sign-off lists them as an exception with that
reason. The timing models and the hand-off SDC carry the 0.5 ns limit.

Timing models
-------------

Each model is written in a session of its own with only its corner's cell Liberty, the SRAM's typical
Liberty, the corner's parasitics and the functional SDC without its set_driving_cell lines, so that
an arc starts at the block's own pin and no other corner's delays mix in. The models were compared
with the block's flat timing at each of the three corners on twelve ports, the resets included, and
agree within 3 ps (hand-off). The resets' removal has no arc in the models, since both
are released through a synchronizer.

What the models leave out:

* The shift mode. The chip times shift from topsail_ulc_shift.sdc and the netlist with parasitics.
* A true SRAM corner. The SRAM has a typical view only, so every SRAM arc at ss and ff is the typical
  figure with the block's SRAM derates of 0.90 (early) and 1.10 (late), an estimate.
* The block's derates on the clock-to-output arcs. The setup and hold arcs include the block's cell
  and net derates (0.95 early, 1.05 late), but the output arcs do not. The chip must set
  ``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` on the block's instance, with which the
  outputs agree within 3 ps, and without which they are 0.22 ns optimistic at ss.
* Path exceptions with -through or -to, which here are the bounds and hold waivers between clk and
  pclk. A port path that crossed from one clock to the other would be timed without them. The
  models were not searched for such paths.
* Crosstalk, power and the internal register-to-register paths.

Rule script
-----------

rules.tcl is the block's rule script. It makes a run-time copy of the installed kit and changes it
in these ways:

* Every input pin of the SRAM's LEF gets an antenna gate area of 0.06 um2, so the router can protect
  nets into the macro.
* The SRAM's Liberty loses its 0.04 ns slew limit on the address and mask pins (see SRAM input slew).
* Every cell with five or more signal pins is listed for one site of padding on each side.
* The reserved met4 tracks are set at every fifth track from x = 0.46 um (4.60 um), with a keep-out
  of 0.45 um each side of the centre line.
* Wire estimates (setRC.tcl) are derived from sky130A's max-RC calibre rules, with the kit's cut
  resistances.

The kit's own files are never edited. The chip applies the same rules by running the same script
on its own run-time copy of the kit (with PDK_ROOT, PLATFORM_DIR and KIT_DIR set), so that its SRAMs,
padding, reserved tracks and wire estimates match the block's, and by routing its slice-to-slice
nets on the free reserved tracks only.

ECO 1 layout
------------

ECO 1's layout on the release 1.7 block fails sign-off: setup misses by 0.113 ns on three paths
from crossbar sector 0 to the register file, one clock leaf's edge is 158.5 ps at tt, and the
ECO's cell counts exceed their goals (run eco1-fence). It is not for use. What follows is release 1.4's ECO 1 layout, built on release
1.4's block.

ECO 1, the round peak registers PEAK<s>, is built on the routed block layout (specification,
ECO 1: round peak registers; interface description, Round peak registers (ECO 1 build)). Its
sign-off keeps the block's ports, pins, pin order, outline, placement and clock tree, and met5,
unchanged, so the notes above hold for it but for the figures here. ``make handoff`` writes its
views into ``build/eco/flow/handoff`` by the same steps and reads each one back (run release-1-4):
every read-back passed, the models within 0.02 ns of flat timing at all three corners. Its power
is 118.1 mW at the workload's activity (sign-off).

.. list-table:: ECO 1 layout: insertion and skew (hand-off parasitics)
   :header-rows: 1

   * - Corner
     - clk latest (ns)
     - clk earliest (ns)
     - clk skew (ns)
     - pclk latest (ns)
     - pclk skew (ns)
   * - ss_100C_1v60
     - 3.097
     - 2.567
     - 0.529
     - 3.221
     - 0.014
   * - tt_025C_1v80
     - 1.768
     - 1.456
     - 0.312
     - 1.878
     - 0.007
   * - ff_n40C_1v95
     - 1.161
     - 0.962
     - 0.200
     - 1.241
     - 0.003

clk has 6,309 sinks in the ECO layout (101 new flops). pclk's insertion is 26 ps later than the
block's at ss with the same sinks and wiring, from coupling to the ECO's wires beside its nets
(run power). At the pins, rst_n's release is needed 6.10 ns ahead of the clk edge at ss, remote_sync
keeps -0.79 ns of setup and 1.52 ns of hold, and presetn -3.00 ns. The chip should take the ECO
layout's timing models, not the block's, wherever it uses ECO 1.

Open items
----------

The design is not signed off. The sign-off command passes on release 1.7's block, but the
project's reserved-track check fails on it, and ECO 1's layout on it fails sign-off. Both are
listed in the sign-off list of open items.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ECO 1 on the release 1.7 block
     - Fails sign-off: setup -0.113 ns from crossbar sector 0 to the register file; clock edge
       158.5 ps at tt on one leaf; 1,995 cells added (goal 1,714) and 438 removed (goal 426);
       routing, DRC, LVS, antenna, slew and load clean (run eco1-fence)
   * - Reserved strips
     - 161 SRAM pins in use on the strips (clock 9, write mask 9, data in 81, data out 53, supply 9)
       and 460 block shapes outside the macros, every one on the net of such a pin: the drawn pin
       access (met4 stubs along the pins, vias and met3 pads) and the router's wires onto it

The shapes on the reserved strips lie across the macro columns, on tracks that the SRAMs block
anyway, so they close no free track.
