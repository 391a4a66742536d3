Route ECO in rounds
===================

Release 1.0 repaired slew and load once on the extracted routes, and sign-off still found 26 slew
pins and 4 capacitance pins over at ss and 6 antenna nets. The route ECO stage now works in rounds.
Each round extracts the routed wires with the final stage's rules and counts the pins over their
slew and capacitance limits in all four scenes, the antenna nets and the router markers. It then
repairs, routes again only the nets whose pins changed, repairs antennas and routes again ahead of
fill. The rounds go on while the sum of slew, capacitance and antenna misses falls, up to four
(route(eco_rounds)). A round that does not lower it is taken back with its wires, and the stage
stops once nothing misses and timing is met. ``reports/route_eco.rpt`` gives each round's figures,
and the stage stops if the limit report that it reads names none of the misses it counted.

A round's repair either sizes up each driver of a net that misses, to the smallest drive that
clears it, then buffers with repair_design what sizing cannot clear and repairs setup if a slack is
negative (the flow's own rounds), or runs the router's own repair of routed timing, which places
repeaters along wires that took a detour (through a hook, tools/README.rst). Both were measured on
the release 1.0 database, from the same detailed route.

.. list-table::
   :header-rows: 1

   * - Repair of a round
     - Slew / cap / antenna at the end (flow)
     - Rounds
   * - The flow's own sizing and buffering
     - 17 / 0 / 6
     - 3, the third taken back
   * - The same with a 20% slew and capacitance margin
     - 10 / 0 / 10
     - 
   * - The router's repair, four of its rounds in one call
     - 7 / 0 / 6
     - 1
   * - The router's repair, one of its rounds a flow round
     - 46 / 2 / 5
     - 2
   * - The router's repair with antenna repair and routing in each flow round (kept)
     - 5 / 0 / 0
     - 2, the second changed nothing and was taken back

Sizing and buffering near the pins left the misses on nets that the router had taken round
detours, where new buffers only made new detoured nets. On the release 1.0 database the kept stage
gave, against sign-off on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Flow's own rounds
     - Kept stage
   * - Slew pins at ss / tt / ff (sign-off)
     - 26 / 20 / 16
     - 17 / 8 / 7
     - 6 / 0 / 0
   * - Slew pins at ss (flow's count)
     - 32
     - 17
     - 5
   * - Capacitance pins at ss (sign-off)
     - 4
     - 0
     - 0
   * - Antenna nets (sign-off / flow)
     - 6 / 5
     - 6 / 6
     - 1 / 0
   * - Worst setup, func at ss (ns)
     - +1.114
     - +1.153
     - +0.831
   * - Worst hold at ff (ns)
     - +0.048
     - +0.049
     - +0.047

The flow counts a few more slew pins than sign-off on the release layout, all at 0.51 ns, which
sign-off reads at 0.5 ns or under. Five of the six slew pins left were on the clock hub net of the
FFT band, whose clkbuf_16 drove four taps over 1,858 um of trunk to the east band; repair leaves
clock nets alone. The antenna net left was an SRAM din0 input with a met4 ratio of 3,078 against
400 in sign-off's checker, which the flow's own check passed. These figures are from the release
1.0 floorplan, with its detoured nets; the release 1.1 figures are in run release-1-1.

The stage takes about 13 minutes, against 4 for the single round. Two runs from the same input
gave the same database byte for byte.
