Floorplan rework for the channels
=================================

The layout keeps the specification's outline (45 % utilization at 1.6 : 1, core 2,013.9 x
1,251.2 um) and its three columns of three SRAMs, whose channels are 16.4 to 17.3 um between
macro edges. Each channel carries 48 to 70 horizontal tracks on met1 and met3 (met2 runs
vertically), so every net that crosses a column, and every pin net that leaves along a channel,
competes for those tracks. The runs below are on the netlist of TAPS = 6 (25,425 cells after
synthesis), at ss_100C_1v60 with placement parasitics unless stated.

Measurement
-----------

flow/crossings.tcl counts, on a placed database, the nets whose pins lie both west and east of a
column's halos, grouped by the units that drive and load them (buffers and inverters of repair
are traced through, and scan connections are left out), and the pin nets of each channel by the
side that they leave on. It also gives the nets between units and each unit's placed area by
region.

.. code-block:: text

   nets from one unit to another, buffers and inverters of repair traced through
        643  ulc_apb -> ulc_energy
        132  ulc_input -> ulc_polyphase
         83  ulc_fft64 -> ulc_energy
         72  ulc_polyphase -> ulc_fft64
         56  ulc_energy -> ulc_crossbar

The bands only sized the floorplan, and global placement was free to cross the columns. It put
4,810 um2 of the polyphase adder tree west of the west column, 15,049 um2 of ulc_fft64 in the tap
band and 12,033 um2 in the east band, 42,167 um2 of ulc_apb in the FFT band and 6,683 um2 of it
in the east band, and most of ulc_energy east of the east column. Almost every crossing net was
a unit split across a column (123 polyphase nets across the west column, 126 across the middle
one, 78 of ulc_apb and 33 of ulc_energy across the east one).

Change
------

Each band now holds its units by a fence (a region and group per band) during global placement.
The fences are filled after the scan swap, which makes the flops anew, and removed after global
placement, because repair and clock buffers belong to no band. The 58 cells outside the units
join the band of the units they are most connected to. ulc_apb moves from the east band into the
FFT band beside ulc_energy, and the APB ports move under the FFT band. The placed check holds
the APB ports under the band of the register file, with a new bad case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Crossing nets, west, middle and east column
     - 157, 169, 193
     - 48, 74, 87
   * - Pin nets on the busier side of each column
     - 142, 97, 185
     - 157, 183, 136
   * - Channel demand over horizontal tracks, estimate
     - 144 %, 128 %, 152 %
     - 99 %, 124 %, 90 %
   * - Global route of the placed design
     - 2,608 gcells over, worst 303 % near (510.6, 855.6)
     - 2 gcells over, worst 147 % near (1959.6, 386.4)
   * - Global route after the clock tree, before repair
     - 3,148 edges short of tracks
     - 8 edges short of tracks
   * - Global route after repair on the global routes
     - 5,262 edges short, worst 760 % near (55.2, 855.6)
     - 1,444 edges short, worst 226 % near (1959.6, 358.8)
   * - Placed density, west, tap, FFT and east band
     - 49.2 %, 62.8 %, 57.1 %, 55.5 %
     - 35.6 %, 59.2 %, 57.3 %, 66.0 %
   * - Worst setup slack, placed
     - 0.324 ns
     - 0.615 ns
   * - Router markers
     - 810 (first routing)
     - not routed

The demand estimate counts every crossing net and the pin nets of the busier side against all
four channels of a column, so it is only a guide. The router's own figures are the ones that
count.

Open
----

The remaining congestion lies in the east band, which the width rule leaves at its least width
of 40 um. It holds the crossbar, the buffers of the east column's pins and the sector ports,
and repair there added 19 % to its units' area, against 6 to 10 % in the other bands, so it was
placed at 66 %. After repair on the global routes it overflows, so detailed routing was not run.
Sizing each band by its measured repair share widens the east band to 43 um, but the new column
positions then leave two met4 strap pieces off the middle between reserved tracks in the outer
channels beside the east column, which the grid stage rejects. That cause was not found in time,
so the widening is not committed.

The SRAM read outputs still have no capture flops beside their pins. The channels are narrower
than the rows need (8.4 to 9.3 um between halos), so the floorplan has no rows in them, and the
capture flops stand in the bands, up to about 340 um of wire from a dout1 pin. The orientation
per column and the 4 um halos were kept. Rows with taps in the channels need channels of about
20 um between halos, which only two channels a column can have in this core, with the outer
macros against the core edges. The read capacitance limit (27.56 fF) and the antenna and slew
misses of the first sign-off were therefore not rechecked.

Grid straps and the east band
=============================

Widening the east band moves the east column about 4.5 um west, which leaves a core strap of VSS
just inside the column's halo. The grid generator drops that strap's floating pieces in the
outer channels and adds a short strap of its own beside the halo, from the core edge to the
first met5 strap, to feed the band's rails. It puts the added strap on a met4 routing track.
The routing tracks lie at 0.46 + k x 0.92 um and the middles between reserved tracks at
2.76 + k x 4.60 um, which are whole multiples of 0.92 um, so any strap on a routing track is
exactly half a track (0.46 um) off the middle. The same pieces appear for other strap phases, in
the west band too, so the band and macro positions only decide where this happens.

.. code-block:: text

   [INFO PDN-0263] Straps added or lengthened for rails whose straps blocks cut short: 2.
   ERROR: a met4 strap at x = 1985.02 is off the middle between reserved tracks

The grid stage now moves each such strap, with its vias, to the nearest middle, checks its
spacing to the other supply's met4, and still fails on any strap that it cannot account for.
The power grid check then finds every shape of both supplies connected.

Bands are sized by the area that each holds after repair: the placed cell area of a band over
its units' netlist area was 1.16, 1.07, 1.05 and 1.22 from west to east on the placement above.
The least band width drops from 40 to 35 um, so the west band gives up 5 um. The sector ports,
which spanned the whole east edge, now span the crossbar's two SRAMs only (sector 0 beside its
bank, sector 1 beside its own), because the repair buffers in the east band were mostly on nets
from the sector registers to each other and to the ports, stretched over the band's full
height (512 buffers of 3,472 um2 outside any unit, and 499 of 2,997 um2 inside the crossbar).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Band width, west, tap, FFT and east
     - 40.0, 141.2, 329.4, 39.9 um
     - 35.0, 143.1, 327.1, 45.5 um
   * - Placed density, west, tap, FFT and east band
     - 35.6 %, 59.2 %, 57.3 %, 66.0 %
     - 39.7 %, 58.4 %, 58.4 %, 57.4 %
   * - Worst setup slack, placed
     - 0.615 ns
     - 0.407 ns
   * - Global route after the clock tree, before repair
     - 8 edges short of tracks
     - 2 edges short of tracks
   * - Global route after repair on the global routes
     - 1,444 edges short, worst 226 % near (1959.6, 358.8)
     - 461 edges short, worst 200 % near (1945.8, 441.6)
   * - Worst setup slack on the global routes
     - not recorded
     - 0.22 ns (u_crossbar/u_sector1/saturation_event)
   * - Router markers
     - not routed
     - not routed

The placed slack before is from the previous build, and both figures are at ss with ideal
clocks.

Open
----

Global routing after repair still overflows, so detailed routing was not run. Of the 312
entries in the congestion report, 152 lie in the east column and 155 in the east band, most of
them horizontal over the east edge of the sector 1 SRAM and in the channel between the two
sector SRAMs, where the wires of the SRAM wrapper (u_crossbar/u_sector1/u_sram) and the sector
ports meet. The paths that repair grew were read at the placed stage only, by the buffers'
drivers, and the sector output budget and the SRAM read capture were not traced one by one.
The capture flops for the SRAM read outputs still stand outside the channels, and the band
growth figures were measured on one placement, with the sector ports along the whole edge. The
global route of the old floorplan after repair was not rebuilt here.

The east column's channels
==========================

Each SRAM of the east column has its write data (din0) on its south edge and its read data
(dout1) on its north edge, and both sector SRAMs are served from the east band. With sector 1,
sector 0 and the energy SRAM from south to north, the channel between the two sector SRAMs held
the read data of sector 1 and the write data of sector 0, so 70 nets ran side by side to the
column's east edge over 70 horizontal tracks. flow/crossings.tcl now gives, for each channel,
the most pin nets that run side by side at one x (an east-bound net from its pin to the east
edge, a west-bound one to the west edge) and the pin nets by macro and port.

.. code-block:: text

   channel 1  y 421.7 to 438.2  tracks met1 47 met3 23  pin nets out west 4, east 70, at most 70 side by side (x 1899)
     u_sector0 addr0 east 1, u_sector0 addr1 west 4, u_sector0 din0 east 32, u_sector0 wmask0 east 4,
     u_sector1 addr1 east 1, u_sector1 dout1 east 32

The congestion report after repair agreed. Most of its entries were horizontal, over the east
edge of sector 1 and at the mouth of that channel, such as capacity 17 against usage 19 near
(1966.5, 434.7) um.

The energy SRAM now stands between the two sector SRAMs (sector 1, energy, sector 0 from south
to north). Each inner channel then carries one sector port to the east and one energy port to
the west, and their wires share tracks only where the pins overlap. The sector ports of each
sector span the height of its own bank, sector 0 at the north and sector 1 at the south, so the
pin order and the edges are unchanged. The orientation of every east macro is still chosen
against the reserved tracks, and all three stay mirrored (MY).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pin nets side by side, east column channels 0 to 3
     - 37, 70, 42, 22
     - 40, 41, 37, 32
   * - Horizontal tracks of those channels
     - 56, 70, 70, 52
     - 56, 70, 70, 52
   * - Nets crossing the east column
     - 92
     - 94
   * - Placed density, west, tap, FFT and east band
     - 39.7 %, 58.4 %, 58.4 %, 57.4 %
     - 39.5 %, 58.4 %, 58.4 %, 56.0 %
   * - Worst setup slack, placed
     - 0.407 ns
     - 0.518 ns
   * - Global route after the clock tree, before repair
     - no overflow, worst 140 % near (1959.6, 772.8)
     - no overflow, worst 140 % near (510.6, 634.8)
   * - Global route after repair on the global routes
     - 461 edges short, worst 200 % near (1945.8, 441.6)
     - 1 edge short, worst 138 % near (510.6, 634.8)
   * - Worst setup slack on the global routes
     - 0.22 ns (u_crossbar/u_sector1/saturation_event)
     - 0.37 ns (u_fft/u_first_twiddle/real_low[23])
   * - Slew and capacitance violators on the global routes
     - 22 and 252
     - 88 and 253
   * - Router markers
     - not routed
     - not routed

Both runs are on the same netlist and settings but for the east column, at ss with ideal clocks
when placed. The placed check and its bad cases pass.

Open
----

One gcell edge after repair is still over by one track, vertical in the tap band beside the
west column (capacity 13, usage 14 near (552.0, 641.7) um), so detailed routing was not run. The
slew violators on the global routes grew from 22 to 88, most of them on the write data of the
polyphase banks in the west and middle columns and on repair buffers near them. They were not
traced. The capacitance violators are the SRAM read outputs as before.

The plan's floorplan table still gives the east column as sector 1, sector 0 and the energy SRAM
from south to north, and must follow this order. Whether the energy SRAM would do better unmirrored,
with its write port nearer its logic in the west, was not tried, because the mirror is chosen
against the reserved tracks.
