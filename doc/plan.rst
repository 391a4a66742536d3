Topsail-ULC specification
=========================

Topsail-ULC is one band slice of the uplink of a DAS head-end. Four remote links each deliver one
14-bit complex sample every fourth cycle of a 76.8 MHz clock (19.2 Msps a remote). A 64-branch
polyphase filter bank and a 64-point FFT split every remote into 64 channels of 300 kHz. An energy
detector gates each channel of each remote, and a summing crossbar adds the gated channels of the
remotes into two sector sums, which leave the block in block floating point. An APB3 target on its
own 50 MHz clock holds thresholds, masks, routing and counters.

The block is built on sky130 with the sky130_fd_sc_hd library and TAPS + 3 single-port-plus-read-port
SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8, 256 words of 32 bits). It is signed off as one flat level,
so its sign-off timing is its flat timing. Ports and registers are listed in the interface
description (doc/interface.rst).

Parameters and word widths
--------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - TAPS (taps per branch)
     - 6 (accepted 5 to 7)
   * - Input sample
     - 14-bit two's complement I and Q
   * - Prototype coefficients
     - 12-bit two's complement, 64 x TAPS
   * - Polyphase accumulator
     - 30 bits, exact
   * - Filter output, FFT data
     - 16-bit two's complement I and Q
   * - Twiddle factors
     - 16-bit two's complement, 14 fraction bits (c, d and c + d)
   * - Power
     - 32-bit unsigned, scaled with saturation to 16 bits
   * - Energy accumulator
     - 20 bits (16 integer, LEAK = 4 fraction bits)
   * - Sector mantissa
     - 16-bit two's complement I and Q
   * - Sector exponent
     - 4-bit unsigned, 0 to 15

All shifts of signed values are arithmetic (floor division by a power of two). ``round(x, s)`` means
``(x + 2^(s-1)) >> s``, rounding half up. ``sat16(x)`` clamps x to -32,768 .. 32,767.

Schedule
--------

Time is counted in slots of four cycles and rounds of 64 slots (256 cycles). Cycle numbers in this
document are those of the pins. The slot and round counters start in the first cycle after the
release of ``rst_n`` in which ``remote_sync`` is high. That cycle is cycle 0 of slot 0 of round 0,
and the counters then run freely until the next reset. Slot s of round m covers cycles 256m + 4s to
256m + 4s + 3. ``remote_sync`` is the head-end's round timing, common to all remotes. It must be high
in the first cycle of a round at least once after each reset, and later pulses are ignored.

The counters do not start on the first valid, because the release of rst_n is asynchronous. A
counter started by whichever remote happened to be valid first would place the slot boundary in any
of four phases, so each reset could move one remote by a whole sample against the others. The
head-end's delay compensation per remote would then be wrong after every reset. With the sync, the
slot of every sample, and so every remote's latency, is the same after each reset. Valids before the
counters start are ignored and not counted.

The sample of remote r in slot s is the I and Q presented with the first cycle of that slot in which
``remote<r>_valid`` is high. A further valid in the same slot is dropped and counts in EXTRA_COUNT of
the remote. A slot with no valid gives the sample 0 + j0 and counts in MISSING_COUNT. A valid in the
cycle of the starting sync belongs to slot 0. The latency of the block is fixed by the counters, whatever the links
do.

Each remote has a capture register with a taken flag, loaded by the first valid of a slot. At each
slot boundary the capture register is copied into a holding register (zero if no valid came,
bypassed for a valid in the slot's last cycle), and the holding register of remote r is written into
the frame buffer in phase r of the next slot. The write of the sample of remote r, slot s is
therefore in cycle 4s + 4 + r of its round, one frame-buffer write a cycle.

Frame buffer
~~~~~~~~~~~~

Bank 0 is the frame buffer. It holds one round and is used in place, because a second frame buffer
does not fit the latency bound. The arrival index of the sample of remote r in slot s is
i = 4s + r. Processing reads one sample a cycle in remote-major order, step j = 64r + b for remote r
and branch b, and the sample of branch b is the one of slot b.

In processing round n, step j reads address ``rotl(j, 2 * (n mod 4))`` (an 8-bit left rotation).
Arrival i of input round n + 1 is written to the address that step i of round n read, which is
``rotl(i, 2 * (n mod 4))``, so input round m writes arrival i at ``rotl(i, 2 * ((m + 3) mod 4))``.
The pattern repeats every four rounds.

Processing step j of round n is in cycle P + j of round n, with P = 194. The sample that step j
needs (remote r, slot b) is written in cycle 4b + 4 + r, which is before cycle 194 + 64r + b for every
r and b (the closest pair is r = 0, b = 63: written in cycle 256, read in cycle 257). The address
that step i reads is rewritten by arrival i of the next round in cycle 256 + 4s + 4 + r, which is
after cycle 194 + i for every i. Any P from 190 + 4 to 255 + 4 meets both conditions, and 194 is the
earliest.

Polyphase filter bank
---------------------

The filter bank has 64 branches of TAPS taps. Banks 1 to TAPS - 1 hold the samples of the older
rounds at address j = 64r + b. At step j every bank is read on its read-only port, bank 0 at its
rotated address and the others at j. The word read from bank k feeds the multipliers of tap k and is
written into bank k + 1 at address j on the read-write port. Bank k therefore holds at address j the
sample of remote r, slot b, of round n - k when step j of round n reads it.

A processing-round counter, cleared by reset and saturating at TAPS, counts the processing rounds
since reset. Bank k reads as zero while the counter is below k, so the first rounds after a reset
see a zero history, exactly as the reference model does.

Prototype filter
~~~~~~~~~~~~~~~~

The prototype is a Kaiser-windowed sinc of length L = 64 x TAPS with its cut-off at half the channel
spacing:

``h(t) = w(t) * sinc((t - (L - 1) / 2) / 64)``, t = 0 .. L - 1, w the Kaiser window with beta = 5.0,
``sinc(x) = sin(pi x) / (pi x)``.

The integer coefficients are ``H(t) = floor(2047 * h(t) / max(h) + 0.5)``, so the largest is 2,047.
Tap k of branch b uses ``C(k, b) = H(64k + 63 - b)``. The coefficient generator in model/ writes the
table of C, and the RTL's coefficient ROM is generated from the same table. Both are committed with
their generator.

Arithmetic
~~~~~~~~~~

For step j of round n (remote r, branch b), with x(k) the sample of remote r, slot b, round n - k
(zero while the processing-round counter is below k):

``acc = sum over k of C(k, b) * x(k)``, computed exactly for I and Q,

``v = round(acc, 14)``.

With inputs of at most 8,192 in magnitude and the table above, ``|v|`` stays below 2,048, so v is
carried in 16 bits without saturation. The filter gain of 1/8 leaves the FFT six bits of growth for
a tone at -6 dBFS.

FFT
---

Each block of 64 filter outputs of one remote (branch b = 0 .. 63) is transformed by a 64-point
radix-2 squared single-path delay-feedback pipeline, as in "Design of FFT Processor for OFDM",
section IV. Three stages each hold a type-one butterfly (delays 32, 8, 2) and a type-two butterfly
(delays 16, 4, 1), and a twiddle multiplier follows the first two stages. Outputs leave in
bit-reversed order, one a cycle: output position p of a block carries bin ``X(bitrev6(p))``, and bin
k is channel k.

The result is defined by the following array form, which the pipeline computes exactly. Start with
``x[0..63] = v`` in branch order. For H = 32, 8 and 2, and Q = H / 2:

1. Type one, for every block of 2H and i < H: ``x[i], x[i + H] = sat16(x[i] + x[i + H]), sat16(x[i] - x[i + H])``.
2. Type two, for every half of H within each block and i < Q: with ``a = x[i]`` and ``b = x[i + Q]``,
   in the first half ``x[i], x[i + Q] = sat16(a + b), sat16(a - b)``, and in the second half, where b
   is rotated by -j, ``x[i] = sat16(a.re + b.im) + j sat16(a.im - b.re)`` and
   ``x[i + Q] = sat16(a.re - b.im) + j sat16(a.im + b.re)``. The rotation is folded into the adders,
   so the most negative value is never negated on its own.
3. Twiddle, for H = 32 and 8 only: at position ``idx`` within each block of 2H, with
   ``k1 = idx div 2Q``, ``k2 = (idx div Q) mod 2`` and ``n = idx mod Q``, multiply by ``W64^m`` with
   ``m = n * (k1 + 2 k2) * 64 / (4Q)``.

Every butterfly adder saturates to 16 bits instead of growing, as the overflow-aware adder of the
reference does.

Twiddle product
~~~~~~~~~~~~~~~

``W64^m = c + jd`` with ``c = floor(16384 cos(2 pi m / 64) + 0.5)`` and
``d = floor(-16384 sin(2 pi m / 64) + 0.5)``. The twiddle ROM holds c, d and ``c + d``. The product of
``a + jb`` and ``c + jd`` uses the three-multiplier form of equation (2) of the reference:

``e = a (c + d) - d (a + b)``, ``f = a (c + d) - c (a - b)``,

``re = sat16(round(e, 14))``, ``im = sat16(round(f, 14))``.

The pre-adders ``a + b`` and ``a - b`` grow to 17 bits, the products and sums are exact, and only the
rounded results saturate. Equation (1) of the reference misprints the imaginary part, which is
``ad + bc``; equation (2) gives it correctly. At ``m = 0`` the product returns its input exactly.

Delay lines
~~~~~~~~~~~

Each butterfly holds its feedback delay line of DELAY words (i and q, 32 bits a word). A line of 4
or more words is an addressed register file: a free-running 5-bit counter, reset to 0 and advanced
every cycle whatever the block position, gives the address, and each butterfly takes its low
``log2(DELAY)`` bits. In every cycle the butterfly reads the word at the address, which was written
DELAY cycles before, and the clock edge that ends the cycle writes the new word over it. Each word
stands behind its own clock gate, whose enable is the address's decode, so its flops take one clock
edge in DELAY cycles. The lines of 2 words and 1 word stay shift registers (see Clock gating, under
Power). The delay from write to read is DELAY cycles exactly, as in the shift register, so the
pipeline's schedule and results are unchanged. The words have no reset, and the outputs are
defined from the first block after reset as before.

.. list-table::
   :header-rows: 1

   * - Butterfly
     - Words
     - Form
     - Read selection, 2:1 levels
   * - Stage 1, type one
     - 32
     - Register file, 32 gates
     - 5
   * - Stage 2, type two
     - 16
     - Register file, 16 gates
     - 4
   * - Stage 3, type one
     - 8
     - Register file, 8 gates
     - 3
   * - Stage 4, type two
     - 4
     - Register file, 4 gates
     - 2
   * - Stage 5, type one
     - 2
     - Shift register
     - 
   * - Stage 6, type two
     - 1
     - Register
     - 

Energy detection and gating
---------------------------

For each FFT output of remote r and channel k the power is ``P = I^2 + Q^2`` (at most 2^31), scaled
to ``Ps = min(P >> 14, 65535)``. The energy SRAM holds one word for each remote and channel, at
address 64r + k: the accumulator A in bits 19:0 and the detector's gate in bit 20.

The detector starts in processing round TAPS - 1 after a reset, the first round whose filter output
uses every tap. In that round it loads ``A = Ps << 4`` and sets the gate to ``Ps >= ON(r)``. In every
later round

``A' = A + Ps - (A >> 4)``, ``E = A' >> 4``,

and the gate turns on when ``E >= ON(r)``, turns off when ``E < OFF(r)``, and otherwise holds. The on
test is made first, so with OFF above ON a channel at or above ON is on. A' never exceeds 2^20 - 1.
The integrator settles at ``E = Ps`` from above and below, because A keeps four fraction bits. Before
round TAPS - 1 every detector gate is off and the energy SRAM is neither read nor relied on, so its
contents at power-up never reach an output.

The masks act after the SRAM, so the stored gate is always the detector's own. The effective gate of
a channel is 0 when its FORCE_OFF bit is set, else 1 when its FORCE_ON bit is set, else the detector's
gate. The masks act in every round, including those before the detector starts. Thresholds and masks
act from the next channel evaluated after a write reaches the clk domain. The FFT output is delayed
to meet its gate.

Summing crossbar and block floating point
-----------------------------------------

ROUTING has one bit for each remote and sector (bit 4s + r for remote r into sector s). The
contribution of remote r, channel k to sector s is ``X >> e(s)`` (I and Q) when the routing bit and
the effective gate are both set, and zero otherwise, where e(s) is the exponent of sector s for the
round.

Each sector accumulates in its own SRAM, split into two halves of 64 words: one half accumulates the
current round while the other is read out. In the remote-0 pass of a round the contribution is
written without reading. Remotes 1, 2 and 3 read, add with saturation to 16 bits and write. An
addition in which I or Q clamps is a saturation event, and each counts once in the sector's
SATURATION_COUNT. The accumulator's round boundary is its first remote-0 contribution. ROUTING and
EXPONENT_CONTROL are sampled there, so every output round uses exactly one setting of each.

Exponent rule
~~~~~~~~~~~~~

For round n of sector s let peak(n) be the largest magnitude (|-32,768| = 32,768) of every value
written to the accumulator during the round, I and Q, partial sums included. In automatic mode

* ``e(n + 1) = min(15, e(n) + 1)`` when round n had a saturation event or ``peak(n) >= 16384``,
* ``e(n + 1) = max(0, e(n) - 1)`` when ``peak(n) < 4096`` and there was no saturation,
* ``e(n + 1) = e(n)`` otherwise.

The band of two bits between the two thresholds keeps a steady signal from stepping back and forth.
The peak is taken over partial sums, not only final sums, because a clamped partial sum can end in a
small final sum: shifted contributions of +24,000, +24,000, -24,000 and -24,000 to one channel end
at -15,233 instead of 0 at exponent 0, and would otherwise make the exponent alternate between 0
and 1 with every second round wrong. With the rule above the exponent rises to 2 and stays there.
The rise after a saturation also covers contributions of +20,000, +20,000, -30,000 and 0, whose
saturated sum of 2,767 (against a true 10,000) would otherwise lower the exponent.

In manual mode (its bit set in EXPONENT_CONTROL as sampled at the round boundary) the round uses the
manual value. The exponent is 0 after reset. Round n + 1's first contribution follows round n's last
sum by one cycle, so the remote-0 pass applies its shift in the write stage, after the peak has
taken the last sum.

Readout
~~~~~~~

The finished round is read out in channel order during the remote-0 pass of the next round, one
channel a cycle on both sectors at once: ``sector<s>_valid`` is high for 64 consecutive cycles,
``sector<s>_first`` marks channel 0, ``sector<s>_i`` and ``sector<s>_q`` carry the sums and
``sector<s>_exponent`` carries e(n), latched when the readout starts. The value of a channel is the
mantissa times 2^exponent. The first readout after a reset reads a half that was never written and
its valid stays low, so output rounds start with round 0. The accumulator's read-to-write depth is at
most 14 cycles, because channel 7 of a round is read out 15 cycles after remote 3's read of it.

Latency and throughput
----------------------

The block takes one complex sample a cycle, which is every sample of all four remotes at 19.2 Msps.
Latency is counted from the cycle of a round's last sample at the west pins (cycle 252 of the round
for a remote in phase 0) to the cycle of that round's last sector sum at the east pins. The
specification's bound is 420 cycles, and the latency must be the same in every round, because the
head-end compensates fiber delay per remote. The counters fix it: the last filter output of round
n leaves in cycle 456, the FFT adds 78 cycles and the energy detector 4, and the crossbar's
accumulation, the readout in the next round's remote-0 pass and the output registers bring the last
sum to the pins in cycle 606, 354 cycles after cycle 252. The remaining 66 cycles are the budget for
pipeline stages added during timing closure outside the accumulator loop, whose read-to-write depth
is 4 cycles.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are active low, asserted
asynchronously and released through a two-stage synchronizer in their own domain. In test_mode the
synchronizers pass the pins straight through. Both resets reach their registers through the trees of
Reset and scan-enable distribution (under Clocks and scan).

A reset of the clk domain alone returns every clk-domain register to its default and every counter
to zero, stops the slot and round counters until the next round sync, clears the processing-round
counter (so the banks read as zero again), restarts the energy detector, and sets both exponents
to 0. The
first readout after it is invalid. Outputs are low from the assertion of rst_n. The pclk half of the
APB target sees the clk domain in reset: a transfer in flight or started while the clk domain is in
reset, or before its half of the handshake is idle again, completes with ``apb_pslverr`` and no
effect. The clk half's reset request crosses into pclk and is held for at least 16 clk cycles and
until the pclk half acknowledges it or is in reset itself, since a reset of the pclk half clears all
that the request waits for. The clk half sees that reset through a two-stage synchronizer of the pclk
domain's synchronized presetn, which stays low until pclk has run two edges after presetn ends. The
pclk half's reset request is no sign of it, since that request lasts after presetn until the pclk
half has taken the reset acknowledge, and a stopped pclk holds it there. So rst_n inside presetn,
presetn soon after rst_n, or rst_n while pclk is stopped before or after presetn ends, leaves no
request behind when pclk runs again.

A reset of the pclk domain alone resets the APB target's pclk half. The clk-domain registers and the
datapath are not affected. The clk half of the handshake is cleared synchronously by a reset request
that crosses into clk and is held until clk acknowledges it, so no clk-domain register is ever
cleared or written partially by presetn. A write in flight at presetn takes effect completely or not
at all, and which of the two is free. A read in flight has no effect. A transfer that starts in the
first pclk cycle after presetn is released is taken normally, after wait states while the clk half
finishes clearing.

APB target
----------

The register file sits in the clk domain. Each transfer crosses by a toggle request, synchronized
into clk, and a toggle acknowledge back, with address and write data held stable meanwhile.
``apb_pready`` stays low until the acknowledge. The read data and the error flag are held stable in
the clk domain until the acknowledge has crossed. An unmapped address, a write to a read-only
register, or an access while the clk domain is in reset completes with ``apb_pslverr`` and no effect.

Clocks and scan
---------------

``clk`` (13.02 ns) drives everything but the APB target's pclk half, and the TAPS + 3 SRAMs take clk
on both ports. ``pclk`` (20.0 ns) is asynchronous to clk. Clock gates are sky130_fd_sc_hd__sdlclkp
with scan_en on the test enable, and stand only behind the wrapper ulc_clock_gate, which the RTL
instantiates. Every register group of 4 or more bits that shares an enable stands behind a gate, in
every unit and in both clock domains, as do the words of the FFT's delay lines. ECO 1's registers
are the exception, since the ECO keeps the block's clock tree. A gated register is written
unconditionally in its gated clock, so it keeps no hold multiplexer, except round_count in
ulc_input and read_round in ulc_polyphase, which keep an enable of their own behind the counter
gates. Those two gates, on the running and reading flags, stay open while the block runs and save
power only while it is idle. A gate in front of registers with an asynchronous reset also opens
while that reset is asserted. The term matters to RTL simulation alone: a reset held low from time
zero has no falling edge, so the RTL's registers take their defaults at the clock edges, while the
netlist's reset pins act on the level. Narrower groups keep their multiplexers. Each gate stands
beside its registers and drives clock leaves of its own, each for at most 24 of them within 200 um
of half-perimeter. A gate with two leaves within 150 um drives them itself as a sdlclkp_2, and a gate
with more, or farther, leaves drives them through a hub buffer. An SRAM clock pin gets a leaf
buffer of its own on the parent net of the deepest leaf among its 16 nearest ungated flops'. Every
gate, register tap and SRAM clock leaf is balanced within the insertion and skew budgets (3.5 and
0.6 ns at ss), on both clocks. In shift mode every gate is open, and the tester drives clk and pclk
with one 25 MHz waveform, so pclk is delayed at its port by a chain of clkbuf_2, trunk buffers like
the rest, spread from the port to pclk's tap, until its mean arrival is within one cell of 0.5 ns
before clk's. Scan flops replace
every flip-flop after the floorplan, and eight chains are stitched by location after global placement,
balanced within one flop. The pclk flops form the tail of one chain behind a lockup latch, and no
chain ends on the first stage of a synchronizer. Until the chains are stitched, ``scan_out`` is
driven low.

Reset and scan-enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk reset, the pclk reset and scan_en reach their sinks through buffer trees that the detailed
placement stage builds by band after its setup repair, in place of the buffers and inverters that
repair put on these nets. Later repair leaves the trees as they are. The clk reset starts at the
multiplexer behind the last stage of the clk synchronizer (the multiplexer passes rst_n in
test_mode), the pclk reset at the one behind the pclk synchronizer, and scan_en at its port. The
sinks are the asynchronous reset and set pins of the registers and the SCE pins of the scan flops
and clock gates. The clock gates that open while the clk reset is asserted take it as logic, as do
a few other cells, and are loads of the same tree (46 besides the reset pins in release 1.5).

Each synchronizer stands with its multiplexer in the band that holds most of its tree's loads, at
their median y. Global placement had put the clk synchronizer in the south corner of the east band,
more than 700 um from the FFT band, which holds three quarters of its loads.

.. list-table:: Loads of each tree by band
   :header-rows: 1

   * - Tree
     - West
     - Tap
     - FFT
     - East
     - Reset, set or SCE pins
   * - clk reset
     - 62
     - 101
     - 1,022
     - 165
     - 1,319 of 1,350 loads
   * - pclk reset
     -
     -
     - 45
     -
     - 45
   * - scan_en
     - 438
     - 884
     - 4,450 and 90 pclk flops
     - 455
     - 6,317

The drive of each level follows from the 0.5 ns transition limit at ss. A leaf is a
sky130_fd_sc_hd__buf_8, which reaches 0.35 ns at ss with 0.14 pF. Every level above it, each fan
buffer and each repeater is a sky130_fd_sc_hd__buf_16, which reaches 0.35 ns with 0.22 pF. The
remaining 0.15 ns is left to the routed wires, since the trees are not repaired later. Wire is
counted at 0.24 fF/um, as the placement estimates on met1 and met2. A reset pin loads 3.3 fF and an
SCE pin 3.2 to 4.0 fF, so a leaf takes about 25 to 30 sinks with the wire of its cluster. On the
way from the root to a band a buf_16 drives at most 500 um of wire, except across a column. At the
end of 594 um its transition on the placement estimates was 0.47 ns, and at the end of 500 um at
most 0.43 ns (run reset-trees).

Each band's tree is built from its sinks up. Sinks are split at the median of the longer side of
their box until each group fits a leaf's load, then leaves are grouped in the same way under the
next level, until one node is left in the band or no two nodes fit under one buffer. Each node left,
the band's top node, gets a fan buffer at the root and a repeater every 500 um, first along y and
then along x. A repeater that would fall in a column stands at the edge of the band before it.
The levels of a sink are the buffers between the source and its pin: the fan buffer, the repeaters
and the band's levels.

The pclk flops in the FFT band get a scan_en tree of their own. The bound between the clocks ignores
clock latency, so scan_en has about 3 ns at ss from its port to a pclk flop's SCE pin, against about
6 ns to a clk flop, and the path through the band's top node took 4.0 ns.

Every tree cell is placed in a band, and legalisation moves only a few (6 of 578 in run
reset-trees) into the first sites of a channel row beside the band. The sinks in a
column's channel rows form leaves of their own, one channel and side at a time, and each such leaf
stands at the band edge, so that its net enters the channel once. The east column's channel sinks
hang from the FFT band. The column's east mouths carry each sector's port to the east band, and a
leaf from the east band left the first inner channel's east mouth one track over. In the tap band
the tree cells keep out of the 23.0 um strip beside the middle column, which is left to the band's
vertical routes, and the levels above the leaves stand at the band's west edge. The global route is
tightest in the band's middle and east part beside the middle row's south edge (139% of what
detailed routing can fill), and tree nets there left one or two tracks of overflow. The hop across
the middle column from the strip's edge is 511 um.

.. list-table:: Levels of each tree, on the placement of run reset-trees
   :header-rows: 1

   * - Tree and band
     - Loads
     - Levels in the band
     - Root to top node
     - Repeaters
     - Levels
   * - clk reset, FFT
     - 1,022
     - 4
     - 229 um
     - 0
     - 5
   * - clk reset, east
     - 165
     - 3
     - 1,092 um
     - 3
     - 7
   * - clk reset, tap
     - 101
     - 4
     - 1,178 um
     - 3
     - 8
   * - clk reset, west
     - 62
     - 2
     - 1,587 um
     - 4
     - 7
   * - pclk reset, FFT
     - 45
     - 2
     - 56 um
     - 0
     - 3
   * - scan_en, west
     - 438
     - 3
     - 708 um
     - 1
     - 5
   * - scan_en, tap
     - 884
     - 4
     - 1,116 um
     - 2
     - 7
   * - scan_en, FFT, pclk flops
     - 90
     - 2
     - 1,269 um
     - 3
     - 6
   * - scan_en, FFT
     - 4,450
     - 5
     - 1,914 um
     - 5
     - 11
   * - scan_en, east
     - 455
     - 3
     - 2,615 um
     - 7
     - 11

No reset sink may lie more than 8 levels from the clk reset's source or 3 from the pclk reset's, and
no SCE pin more than 12 from scan_en. In release 1.5 the east band's scan_en tree, with the
crossbar's clock gates among its 468 SCE pins, took a fourth level in the band, 12 in all. The placed design is checked against these limits in CI and
among the project's own checks. The scan_en root stands at its port in the south-west corner, so its
far bands take most of their levels in repeaters.

Layout rules
------------

Three of the customer's manufacturability rules are measured on the routed database by the
project's own checks: clock trunks on met3 and met4, the reserved met4 tracks and the padding of
large cells. Each rule is measured by the figures below, and a figure with a limit fails its check
when it exceeds that limit.

Clock trunks
~~~~~~~~~~~~

The clock trunk is every net of the clk and pclk trees that drives a buffer or an inverter, from the
clock port through the clock gates to the nets into the last buffers before the registers. Its wires and vias
must lie on met3 and met4. A wire or via of a trunk net that touches another layer is counted in
one of two figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counts
     - Limit
   * - Pin access
     - Vias of the stack down to a pin of a trunk buffer or clock gate on the net, and met1 and met2
       pads, whose shapes below met3 all lie within that pin widened by 0.10 um
     - None, reported only
   * - Runs
     - Every other wire or via of a trunk net off met3 and met4, met5 included
     - 0

The widening is the largest met1 or met2 via pad of the kit (half-size 0.185 um) less the li1
contact (half-size 0.085 um), because a stack centred on a contact that sits on a narrow li1 pin
overhangs the pin by up to that amount. The rectangles of one pin are taken together, so a pad may
span two rectangles of a comb-shaped output. The clock ports clk and pclk are met4 pins on the
south edge, each on the track after a reserved track, which is clear of the straps, so the trunk
leaves them on its own layers. A via onto a port on another layer would count as a run.

Every pin of a trunk buffer or clock gate is reached from met3. Once the global route is in, each
such pin gets a stack of the kit's default vias from the pin up to a met3 pad of the least area,
centred on the met3 track over the pin, drawn as fixed wiring of the trunk net. Every shape of the
stack below met3 lies within the pin widened as above, and the contact within the pin itself.
Where no stack fits with its contact under the track, as at the clock gates' CLK pin, the vias
below via2 stand off the track by the least amount that fits, at most 0.2 um, and join via2 on
met2. That met2 join lies within the widened pin, so it counts as pin access. The drawing checks its shapes against the met3 tracks and the kit's spacing, enclosure and
area rules, and stops the stage on a fault. The trunk nets are then routed alone, on met3 and met4 and off a band
one spacing wide along the die's edges that each layer runs parallel to (met3 along the south and
north edges, met4 along the west and east), at double width but for the nets behind the repeaters
to far drivers and the clock gates' outputs, which keep the least width. Where the trunk's route joins a drawn stack through a
via2 of its own beside the stack and a met2 jog of up to 1 um, although its met3 wire already
reaches the stack's pad, the jog and that via are redrawn as a met3 wire between the two. The other
nets are routed afterwards with the trunk's wiring held.

Reserved tracks
~~~~~~~~~~~~~~~

One met4 track in five is reserved for the chip's routes between slices, from the first track of
the met4 grid at x = 0.46 um and every 4.60 um across the die. Each reserved track is a strip about
its centre line. The keep-out in force widens the strip by half the least met4 width plus the least
met4 spacing (half-width 0.45 um), so that a chip wire on the track keeps its spacing to the block.
The keep-out of half the least width alone (half-width 0.15 um) is reported beside it. A shape
counts when it reaches past the edge of a strip, and a shape that only touches the edge does not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counts
     - Limit
   * - Block shapes
     - Wires, vias with a met4 pad, special wires and their vias, ports, standard-cell pins and fill
       on met4 over a strip, apart from the SRAM connections
     - 0
   * - SRAM connections
     - SRAM pins in use over a strip, and the met4 wires and vias of the same net inside that
       macro's outline, by pin class (clock, write mask, address, data in, data out, other)
     - 0

The part of a shape inside a macro outline is counted as an SRAM connection and the part outside as
a block shape, so a wire that leaves the outline along a strip is counted in both figures. A shape
inside an outline whose net reaches no pin of that macro on a strip is counted as a block shape,
because it can be routed off the strip. A pin whose net reaches nothing else is not in use. Unused
SRAM pins and the macro's obstructions are the macro's own metal and are not counted, but a track
that crosses them is not reported as clear across the block.

An SRAM pin in use whose met4 lies within 0.75 um of a strip's centre line gets its access drawn
before routing, as fixed wiring of its own net: a met4 stub as wide as the pin from the pin out past
the halo, a via3 and a met3 pad of the least area on a met3 track, with the pads of neighbouring
pins staggered over the tracks so that every stub, cut and pad keeps the kit's spacing and
enclosure. The strip's obstruction is opened around each stub by exactly the met4 spacing. The
router then joins the net on the pad or the stub, on its own grid. The drawn shapes count in both
figures of the table above.

Padding
~~~~~~~

Every standard cell whose master has five or more signal pins, power and ground not counted, must
have one free site (0.46 um) on each side in its row. The check derives the qualifying masters from
the cell library and fails when the flow pads a different set. It then measures the gap from every
placed qualifying cell to its west and east neighbours in the row and to any macro beside it. Fill
and decap cells have no signal pins and take free sites after placement, so they are not counted as
neighbours, while tap cells are. A qualifying cell without a place also fails the check.

Floorplan
---------

The die is a rectangle 1.6 times wider than tall. Utilization is the standard-cell area of the scan
netlist, taps and fill excluded, over the core area less the macros and their halos, and it starts at
45%. The macros stand in three columns of three and the data flows west to east:

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - West band
     - Remote pins and ulc_input
   * - West column
     - Banks 0 (south), 1, 2 (north), orientation MY, so each read port faces the write port of the
       next bank across one channel
   * - Tap band
     - The multiply array and adder tree of ulc_polyphase, fed from both columns, with the
       coefficient registers of each tap beside its bank's read port
   * - Middle column
     - Banks 3 (north), 4, 5 (south), orientation R180, so the chain turns along the north channels
       and runs south
   * - FFT band
     - ulc_fft64, ulc_energy and ulc_apb, with the APB pins under it
   * - East column
     - Sector 1 (south), the energy SRAM and sector 0 (north), orientation MY, so each inner
       channel carries one sector's port east and one energy port west
   * - East band
     - Crossbar readout, output registers and sector pins, with the crossbar's input data
       registers at the height of the energy SRAM

Sizes
~~~~~

The outline was derived at the RTL freeze (see RTL freeze below) from the scan netlist of that
commit, and the die is fixed from then on. Inside it, the margins, halos and channels were chosen
again for the SRAM interface, so the utilization of the current netlist is lower than 45%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Scan netlist cell area at the freeze
     - Measured after the scan swap
     - 332,834 um2
   * - Core at the freeze
     - Cell area / 0.45, plus nine macros with 4 um halos, 1.6 : 1
     - 2,013.9 x 1,251.2 um
   * - Die
     - Core plus 12 um west and east and 11 um south and north, fixed
     - 2,037.8 x 1,273.0 um, 2,594,042 um2
   * - Core margins
     - 26 sites west and east, two rows south and north
     - 11.96 um and 5.44 um, core 2,013.9 x 1,262.1 um
   * - Halos
     - 4 um on the west and east edges, which face the bands, and 1 um on the north and south edges,
       which carry the met4 pins
     - 487.8 x 399.5 um a macro
   * - Column height
     - Three macros of 397.5 um
     - 1,192.5 um, leaving 69.6 um for four channels
   * - Macro rows
     - Tops at 0.8 um above a multiple of 6.9 um, which the router's grid needs at the pins, so a
       channel between two macros is 2.7 um plus a multiple of 6.9 um
     - South edges at 17.3, 438.2 and 859.1 um
   * - Channels, south to north
     - Between the macro edges and the core
     - 11.9, 23.4, 23.4 and 10.9 um
   * - Channel rows
     - Two rows beside a read port's edge and one beside a write port's edge, 1 um from the macro
     - Three rows in an inner channel, one or two in an outer one, the rest left to routing
   * - Bands, west to east
     - Between the generated macro sites. The west and east columns stand where the units' area
       with padding puts them (about 55% before repair, 35 um at least). The middle column stands
       five reserved pitches (23.0 um) further east, for the vertical routes of the tap band
     - 36.1, 165.4, 303.5 and 45.6 um
   * - Utilization of the current netlist
     - Scan netlist cell area over the core less the macros with their halos
     - 42.2%

No other arrangement of nine macros fits this core. Two macros a column need five columns
(2,440 um) against a core 2,014 um wide, and a turned macro puts its pins on the side where the next
macro stands. The three-by-three arrangement is therefore kept, with the channels sized for the
SRAM interface below.

Detailed routing starts only from a global route without overflow, so the bands and the channels
are sized by the global route's congestion map, not by area alone. Three places set the sizes:

* The tap band carries, besides its own logic, the vertical routes between the taps of the south,
  middle and north macro rows. With the middle column at its area site (142.4 um of band), 316
  tracks of vertical overflow lay in one stripe across the band at the middle row, where the six
  coefficient ROMs had gathered around their shared branch input and fanned out to the partial
  products of every tap. The coefficient registers of each tap therefore stand beside its bank's
  read port, in the half of the band next to the bank, so that each ROM is placed with its own
  tap. With the band 18.4 um wider the stripe was gone in two placements of three and came back
  with 32 tracks in the third. At 23.0 um and at 27.6 um the band had no overflow, and the FFT
  band, at 303.5 and 298.9 um, had none either.
* The east band must stay at its area width. At 36.4 um it overflowed vertically (13 tracks).
* Every datum from the FFT band to the crossbar crosses the east column in one of its four
  channels. With the crossbar's input registers left to the placer at the south end of the east
  band, those nets took the south channel (11.9 um), which also carries the south sector's write
  port, and overflowed there by 4 to 6 tracks. The input registers therefore stand at the height
  of the energy SRAM, so these nets cross in the two inner channels of 23.4 um.

The SRAM interface cells keep the places that the interface script gives them, and the drivers
and tie cells keep their size. Timing repair had otherwise moved capture flops along their late
paths away from the read outputs and replaced drivers beside the pins with buffers in a band.

SRAM interface
~~~~~~~~~~~~~~

The macro's Liberty allows 27.56 fF on a read output and 0.5 ns of slew on an input at ss, which no
cell 140 um or more away in a band can meet. Every SRAM pin in use therefore has its first cell in
the channel row beside it, placed by the floorplan scripts before global placement and found from
the macro's pins, after the scan swap has given the flops their scan masters:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell beside the pin
   * - Read output (dout1)
     - Its capture flop, the register of the wrapper that takes the read data
   * - Input fed by logic (address, chip select, data)
     - A driver (sky130_fd_sc_hd__buf_2) that alone drives the pin
   * - Input held constant (web0, wmask0, spare data bits)
     - A tie cell of its own
   * - Input fed by the capture flop of the bank before, in the same column
     - None; that flop stands across the same channel. Bank 3 is fed from bank 2 across the tap
       band, and its inputs get drivers like inputs fed by logic
   * - Clock
     - The leaf buffer of the clock tree

The capture flops of bank k stand in the rows beside its read port, and the write port of bank k + 1
faces them across the same channel, so a tap word reaches the next bank without leaving the channel
and reaches the tap band once. Every tap bank has the same bit map (see RTL freeze), so a word
keeps its bit order from bank to bank. Each cell stands within 80 um of its pin in x, in the nearest row of
the channel that has room, with one site of padding kept for the cells that the padding rule covers.
The antenna gate area of the SRAM's inputs is added to a run-time copy of its abstract, so that
antenna repair sees the pins, and the diodes that it adds go into the channel rows as well.

Rows stand only where the interface needs them, two beside a read edge and one beside a write edge.
The rest of each channel carries the routes to the bands on met1 to met4. Global routing reports the
nets through each channel mouth against the horizontal tracks between the macro edges
(channel_mouths.rpt of the global route stage).

Every unit is fenced to its band during global placement, and the register file stands beside
ulc_energy. The SRAM obstructs met1 to met3 over almost all of its area, so every wire across a
column must pass one of its narrow channels. The register file drives 643 mask and threshold nets
into ulc_energy, which crossed the east column while ulc_apb stood in the east band. With the
fences and the move, the nets crossing the west, middle and east columns fell from 157, 169 and 193
to 48, 74 and 87 (runs/floorplan-rework.rst).

Power grid
~~~~~~~~~~

The rails on met1 follow the rows. Straps on met4 join them to straps on met5, which run east to
west over the whole block and are the supply pins that the chip's grid lands on. Every macro joins
the met5 straps through its own met4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - met1
     - Rails along every row
     - 0.48 um
     - 2.72 um
   * - met4
     - Straps midway between two reserved tracks, VDD and VSS 23.0 um apart
     - 1.6 um
     - 46.0 um for each net (ten reserved pitches)
   * - met5
     - Straps, VDD and VSS alternating
     - 1.6 um
     - 27.2 um

The drop budget does not limit the met4 pitch. The standard cells draw about 33 mA at tt (58.6 mW
of release 1.3's 121.4 mW; the SRAMs are fed from met5 through their own pins), or 0.13 uA for each
micron of a rail pair, and a met1 rail of 0.26 ohm/um fed from straps 46 um apart drops
0.13 uA/um x 0.26 ohm/um x (46 um)^2 / 8 = 9 uV at its middle, against 54 mV allowed. The pitch is instead the widest at which each band holds a strap of both
nets. From the first strap at x = 16.56 um, twelve reserved pitches leave the east band (45.6 um)
with a strap of one net only, and at ten every band has both. The power grid stage fails when a band
lacks a strap of either net. The release 1.0 grid had a strap of each net every six reserved pitches
(27.6 um), and each strap covers two met4 tracks, so the tap band gets back about ten of its 180
met4 tracks.

Power
~~~~~

Power is measured by sign-off on the final netlist with its extracted parasitics at tt, with the
activity of the testbench's sustained workload, and 4 mW for each SRAM on top of the SRAM's own
Liberty power. Release 1.3 drew 121.4 mW in the block's layout and 122.2 mW in the ECO 1 layout.
Of the block's 121.4 mW, the SRAMs take 62.8 (36.0 of the fixed figure and 26.8 of their Liberty
power, which their clocks set: every read and write cycle costs the same), and the standard cells
58.6.

Release 1.4 recovers power at the same function, clock, constraints, outline and macro sites:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, in both configurations
     - Derivation
   * - power_mw
     - At most 116.0
     - 5.4 mW under release 1.3's block (4.4 % of it, 9.2 % of its standard cells), from the
       cells that the layout alone chooses: clock leaves, repair buffers and drive sizes. The ECO 1
       layout adds its own cells on top and is held to the same figure, so its block must come
       0.8 mW lower still.
   * - setup_slack_ns
     - At least 0.35
     - Power is recovered by slowing paths that have slack. 0.35 ns (2.7 % of the 13.02 ns
       period) stays in hand at ss, so the recovered power is not paid for with the margin that
       the block hands to the chip; release 1.3 held 0.496 and 0.417 ns.

Every locked limit stays, as do the clock insertion and skew of the clock tree check (3.5 and
0.6 ns at ss) and the edge at the clock pins (150 ps at tt).

The release 1.3 block by class of cell, in mW on the workload at tt (scripts/power_breakdown.py on
that sign-off's instance table; run release-1-3):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
   * - Flops (clock pin and data), all units
     - 6,280
     - 21.0
     - 2.7
     - 23.8
   * - of which ulc_fft, mostly the butterflies' delay lines
     - 3,094
     - 12.3
     - 1.8
     - 14.1
   * - Clock leaf buffers
     - 465
     - 4.4
     - 4.1
     - 8.5
   * - Clock trunk (scripted levels), tree builder's levels, balance buffers, gates, pclk delay
     - 307
     - 1.8
     - 2.6
     - 4.4
   * - Repair: design-rule buffers (slew, capacitance, fanout)
     - 3,615
     - 1.9
     - 4.1
     - 6.0
   * - Repair: timing buffers
     - 4,349
     - 0.9
     - 3.5
     - 4.5
   * - Repair: port and hold buffers
     - 396
     - 0.1
     - 0.1
     - 0.2
   * - Logic of ulc_polyphase, ulc_fft, ulc_energy (with the cells that timing repair rebuilt)
     - 16,549
     - 4.4
     - 6.2
     - 10.6
   * - Logic of ulc_input, ulc_crossbar, ulc_apb and the top; SRAM interface buffers
     - 3,621
     - 0.3
     - 0.3
     - 0.6
   * - Standard cells
     -
     - 34.9
     - 23.7
     - 58.6

Leakage is under 0.1 mW in all. The ECO 1 layout adds 0.8 mW: its registers 0.4, the clock leaves
that took the new flops 0.2, and its repair buffers and logic 0.2.

The nets of most activity times capacitance are the clock trunk's: each of its clkbuf_16 stages
spends 30 to 70 uW on its net (clock_east_0_clk 69.5 uW, clock_tap_0_clk 67.9 uW, clock_root_clk
62.6 uW), since it switches twice a cycle over hundreds of microns of double-width wire. No data
net comes close: the largest, behind a design-rule buffer, takes 21.6 uW, 15 data nets take 10 uW
or more, and the 17.0 mW of switching outside the clock tree is spread over thousands of nets
(4,306 drivers of 1 uW or more carry 9.3 mW of it). Placement aimed at single nets would therefore
not pay.

What the layout can change, and what each change was estimated to save before the flow changed
(scripts/power_estimate.tcl on the release 1.3 databases, with that sign-off's activity; run power):

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated saving
     - Cost
   * - Leaf drivers of the clock tree sized down in place to the smallest of clkbuf_4, clkbuf_8
       and clkbuf_16 that keeps the edge at their flops within 0.2 ns at ss (the tree builder gave
       350 of the 465 leaves a clkbuf_16 for 13 flops on average)
     - 1.6 mW at the clock tree stage
     - About 0.05 ns more insertion and skew at ss; the edge at the flops rises from about 90 to
       about 120 ps at tt
   * - Drives sized down after routing on cells whose outputs keep setup slack, with the slack
       held at 0.36 ns on the route ECO's measure and each net's edge within 0.42 ns at ss
     - 2.4 mW on the routed release 1.3 layout
     - Setup slack of paths that had more; the changed cells' nets are routed again
   * - The tree builder choosing clkbuf_4 and clkbuf_8 leaves itself, at an aim of 0.2 ns
     - 1.3 mW at the clock tree stage
     - 134 more leaves, which left the energy SRAM's south channel one track over at its east mouth
   * - Estimates that foretell extraction from its rules, so that repair at placement buys less
       slack that routing does not need
     - None: the repair buffers fell by 10 %, but the routed layout's logic drew 0.3 mW more
     - The global route left two tracks of overflow
   * - No fanout limit in placement repair; slack given for area; repairs priced by a random
       test's power
     - None at the clock tree stage (0.0 to 1.6 mW more)
     - 

The first two are the flow's: the clock tree stage sizes the leaves, and the route ECO's last round
sizes for power (flow/power_sizing.tcl). Together they were estimated at 4.0 mW, 1.4 mW short of
the goal for the block and 2.2 mW short for the ECO 1 layout. The other three were the further
attempts, and none closed the rest: the repair buffers that remain are those that the routed
wires need, and removing them again at the clock tree stage, in trials that put back what the
tree's timing then asked for, either overflowed the same channel mouth or saved 0.35 mW. The
power goal therefore stands open in both configurations with the figures that sign-off measured
(runs/power.rst). The flops' clock pins (about 19 mW) and the SRAMs are out
of the layout's reach. A later job could take power that only the RTL can: the butterflies' delay
lines (2,016 flops clocked every cycle, 9.1 mW) held in memories instead of shift registers, and
the 387 enable flops that synthesis left as multiplexers on their own data (1.4 mW with their
clocks) behind clock gates.

Clock gating
~~~~~~~~~~~~

Release 1.5 takes the power that only the RTL can: registers that take a clock edge in every cycle
without a new value. The release 1.4 block drew 117.29 mW, of which the flops took 23.5 mW and the
clock leaves 6.8 mW. The butterflies' delay lines alone held 2,016 flops at 4.4 to 4.7 uW each, and
the leaves spend about 1.1 uW for each flop that they clock (sign-off's instance table of release
1.4, run release-1-4).

The figures below are at tt on the workload, from the kit's Liberty and the release 1.4 sign-off.
A flop's clock pin takes 0.040 pJ a cycle, 3.1 uW at 76.8 MHz, whatever its data. A gate
(sdlclkp_1) with its enable low took 2.1 uW in the APB register file, and its own clock pin adds
about 0.9 uW to the net that drives it, so a gate costs about 3 uW in every cycle. Each time it
opens, a word of 32 flops takes about 1.9 pJ: its clock pins 1.3 pJ, the gated net of about 100 fF
0.3 pJ, and the half of its bits that change 0.3 pJ.

For a word of a delay line of DELAY words, the shift register spends 32 x (4.5 + 1.1) = 179 uW. As
a register file the word spends the gate's 3 uW, 146 / DELAY uW for its writes, about 8 uW because
each bit of the write data now drives DELAY data pins instead of one, and about 20 uW in the read
selection, whose first level switches its select in every cycle.

.. list-table:: Delay lines, estimated at tt on the workload
   :header-rows: 1

   * - Words
     - Shift register, a word
     - Register file, a word
     - Saving, whole line
   * - 32
     - 179 uW
     - 36 uW
     - 4.6 mW
   * - 16
     - 179 uW
     - 40 uW
     - 2.2 mW
   * - 8
     - 179 uW
     - 49 uW
     - 1.0 mW
   * - 4
     - 179 uW
     - 68 uW
     - 0.44 mW
   * - 2
     - 179 uW
     - 82 uW (one selection level, two loads a bit)
     - 0.19 mW

The four lines of 4 words or more are register files, for an expected 8.2 mW. The line of 2 words
would save about 0.2 mW, which is within the error of these estimates and would add two gated
branches that the clock tree must balance, so it stays a shift register with the line of 1 word.

The read selects one of DELAY words by the address, in ``log2(DELAY)`` levels of 2:1 selection, 5
for the first stage. At ss a sky130_fd_sc_hd__mux2_1 takes 0.64 to 0.74 ns, so the selection adds
about 3.5 ns ahead of the butterfly's adders on the path from the line. In the release 1.4 layout
the path from the third stage's line to its first word had 1.9 ns of slack at ss after the sizing for
power, and the adders had been sized down on it, so synthesis must build faster adders there. The
setup goal of 0.35 ns stands.

An enable register group pays for a gate where its flops' clock edges saved exceed the gate's 3 uW.
A flop and its leaf share take about 4.2 uW at an edge, so with an enable that is on in half the
cycles 2 bits save 4.2 uW, and with the gate's own net 4 bits leave a clear margin. Groups of 4 or
more bits that share an enable are gated, and narrower ones keep their multiplexers. Release 1.4
had 387 enable flops, which synthesis built as flops with a multiplexer on their own data (1.4 mW
with their clocks). 549 flops, enable registers among them, took a clock edge in every cycle and a
new value in fewer than one cycle in twenty.

Those of the 549 that stand in groups of 4 or more bits, and that a valid or write strobe of their
own stage qualifies, are gated as well: the crossbar sectors' shift, sum and store stages (loaded
only for the write that reads them), their readout outputs (zero whenever sector_valid is low, so
clocked only for a readout and the cycle after it), and the polyphase filter's control pipeline
(whose inputs change only in the first steps of each 64). ulc_energy has none: its idle
registers are valid and tag flags of 1 or 2 bits. The 11 enable flops left keep their
multiplexers: five 1-bit flags of the APB handshake, round_count, read_round and reading.

.. list-table:: Clock gates and the flops behind them, by unit, from synthesis of release 1.7 (scripts/gated_flops.py)
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind a gate
     - Flops
   * - ulc_input
     - 9
     - 215
     - 375
   * - ulc_polyphase
     - 3
     - 71
     - 971
   * - ulc_fft64
     - 62
     - 1,934 (1,920 of them in the four register files)
     - 3,099
   * - ulc_energy
     - 0
     - 0
     - 362
   * - ulc_crossbar
     - 14
     - 308
     - 520
   * - ulc_apb
     - 35
     - 897
     - 955
   * - Reset synchronizers
     - 0
     - 0
     - 4
   * - Block
     - 123
     - 3,425
     - 6,286

The release 1.7 block draws 109.97 mW at sign-off, 6.03 mW under the goal (run release-1-7).
Release 1.5 drew 111.15 mW, 6.14 mW under release 1.4 (runs clock-gating and release-1-5, with the
breakdown by class and unit); in it the flops took
14.8 mW instead of 23.5, the FFT's 6.6 mW instead of about 14, and the clock leaves 4.5 mW instead
of 6.8. Against the 8.2 mW expected, the register files' selection and the fan-out of their write
data took part of the saving back: the logic of ulc_polyphase, ulc_fft64 and ulc_energy rose from
9.9 to 12.3 mW, and the design-rule buffers from 5.3 to 11.1 mW. The route ECO's round of sizing
for power is off from this release: on a layout of the same RTL it saved 2.2 mW, but took setup
from +0.512 to +0.428 ns and left one pin over the slew limit at sign-off, and the goal is met
without it. The figures of the table of delay lines are therefore an upper bound on the saving.

Spare clock leaves. The gating leaves few ungated leaves where an ECO adds ungated registers: ECO 1
adds 68 in the APB register file and 33 in the crossbar, whose registers now stand mostly behind
gates, and its new flops found no leaf with room within reach. The clock tree stage therefore
places leaf buffers without loads (clkbuf_16) as spares: two in the APB register file and one in
each crossbar sector, at the quantiles of their flops along the longer side of the unit's box, each
on the parent net of the nearest ungated clk leaf, so that it stands at a leaf's depth. Each spare
draws 12.6 uW in its own cell at tt on the workload (sign-off's instance table), with the
switching of its branch on the parent net on top, and the branch loads a trunk net that the
balancing then follows: with eight spares clk's insertion rose to 3.520 ns at ss, and with these
four it was 3.498 ns in release 1.5 and is 3.313 ns in release 1.7, against the limit of 3.5 ns.

The cells grew from 25,474 in release 1.4 to 27,409 after synthesis in release 1.7, and the cell
area from 404,637 to 449,245 um2 on the routed block, within the fixed outline. The global route
ends 8 tracks over, against the flow's limit of 50.

Design limits after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block must meet the SDC's maximum transition of 0.5 ns and the cells' capacitance
limits at every corner and in both modes, on the wires as sign-off extracts them. The route ECO
measures each of its rounds on that same extraction of the written layout, so its target is the
limit itself, without a margin.

A margin on the router's own extraction would not serve. On the layout of release 1.1, sign-off
read the slew at input pins over 0.4 ns between 0.92 and 1.13 times the router's figure, because
the two extractors split a wire's capacitance between ground and its neighbours differently
(sign-off's coupling is 16 % higher in sum, its grounded capacitance 21 % lower). The target would
then be 0.5 ns / 1.13 = 0.44 ns, and every round of repair to 0.45 ns or 0.475 ns made new nets near
the limit.

The router's own repair runs first. A net that is then over a limit only on sign-off's extraction
is routed again on met3 and met4, and keeps its cells. On the 1.1 layout there were three, all data
nets from the FFT band to the crossbar's input registers across the east column, in the channel
between its south and middle SRAMs. Their wires ran up to 2.5 times the distance, mostly on met1
and met2 (1,447 um of wire for 580 um), so the wire set the slew, and a larger driver could not
help. The channel rows hold the SRAM interface and have no free site for a repeater. A last round
may size drivers, which makes no new nets.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Estimate
     - Source
   * - Latency
     - 420 cycles
     - 354 cycles (filter 204, FFT 78, energy 4, crossbar and readout 68)
     - Top-level testbench, every run
   * - Clock insertion at ss
     - 3.5 ns
     - 3.072 ns, with the upper levels built by script along the channels
     - Routed layout of release 1.2 on the sign-off parasitics (run release-1-2)
   * - Clock skew at ss, without derates
     - 0.6 ns
     - 0.462 ns
     - Routed layout of release 1.2 on the sign-off parasitics
   * - Static IR drop per rail
     - 3% (54 mV at 1.80 V)
     - 0.065% at the workload's power, fed over the block's met5 straps
     - Sign-off on the routed layout of release 1.2, 4 mW for each SRAM

The block is one flat level, so its drop budget is its own share of the chip's. The chip's grid
above met5 adds its own drop, which the chip's budget must leave room for.

RTL freeze
----------

The RTL is ready to freeze at the commit that added the round sync (ea20ef1), with TAPS = 6. The
outline above follows from its scan netlist and is fixed from then on. A later change of the RTL
needs a reason from a report, a review or a failing test. Two such changes were made after the
freeze.

The reserved-track check on the routed layout of commit 546b575 found 178 SRAM pins in use under
reserved strips, among them 81 data inputs and 70 data outputs. The tap banks store 28 of their 32
bits and the energy bank 21, so each of these banks now stores its word through a bit map that leaves
unused the macro bits whose pins meet a strip. The maps and the macro sites are generated together
from the macro's abstract by the bank map generator (model/generate_bank_maps.py), which chooses for
each macro, within one reserved pitch of its column's position and in either mirror image, first a
site where neither supply loses every met4 shape, then the fewest control pins on strips, then the
fewest data pins on strips once the spare bits are chosen, then the least shift. A spare bit's dout1
pin is left unconnected. Its din0 pin is tied low and stays in use, because a floating macro input is
not allowed, so only the read pins of the spare bits come off the strips. Function at every port and
register is unchanged, as the testbench and the equivalence check of the synthesized netlist show.

.. list-table::
   :header-rows: 1

   * - Bank
     - Site
     - Spare macro bits
     - Control pins on strips
     - Data pins on strips, all bits / with the map
   * - Tap banks 0 to 2
     - x = 52.03 um, MY
     - 5, 8, 27, 30
     - 2 (clk0, wmask0[1])
     - 17 / 15
   * - Tap banks 3 to 5
     - x = 705.23 um, R180
     - 5, 8, 27, 30
     - 2
     - 17 / 15
   * - Energy bank
     - x = 1,496.51 um, MY
     - 5, 8, 11, 12, 14, 19, 22, 23, 25, 27, 30
     - 2
     - 17 / 10
   * - Sector banks
     - x = 1,496.51 um, MY
     - None
     - 2
     - 17 / 17

The middle column's site later moved east by five reserved pitches (see Sizes). A move by whole
reserved pitches keeps every pin's place against the strips, so the generator gives the same maps
and the RTL is unchanged.

The generator weighs a spare bit by both of its pins, although a tied din0 stays on its strip.
Choosing the spare bits by their read pins alone would leave 13 data pins of a tap bank and 9 of the
energy bank on strips. That choice was built (commit 23dc647) and routed with 1,110 tracks of global
route overflow and six shorts, against 693 tracks and none for these maps, so the released RTL keeps
the maps above.

Under the keep-out in force, clk0 and wmask0[1] lie 0.04 um apart on the reserved grid, and every
site that clears both cuts a supply off, so they stay on strips at every usable site. Every address
pin is in use with 256 words, and wmask0[1] must be tied, so no bit map moves a control pin.

The freeze was reopened for release 1.5, for power alone. Release 1.4 missed the power goal at
117.29 mW, and run power found that the rest lay in flops that take a clock edge without a new value,
which only the RTL can change. Release 1.5 puts the FFT's delay lines of 4 words or more into
clock-gated register files (Delay lines, under FFT) and the register groups of 4 bits or more that
share an enable behind clock gates (Clock gating, under Power). Ports, function, outline, macro
sites and pin order are unchanged. The testbench that judges the RTL and every netlist is release
1.2's with two groups of cases added to test apb_reset, which the RTL's handshake of the two resets
meets: rst_n inside presetn, then a write in the first pclk cycle after presetn; and pclk held low
after its fourth edge past the release of presetn, rst_n pulsed while it is stopped, and pclk
started again 180 to 244 ns after the release of rst_n, with a write in its first cycle and a read
right after it and once more 18 pclk cycles later, nine times.

ECO 1: round peak registers
---------------------------

This section applies to the ECO 1 build only. Release 1.2, with its RTL, testbench and reference
model, is unchanged. The ECO's changes to these three are kept as patches and applied to copies of
them for the ECO 1 build.

Function
~~~~~~~~

Software that sets the sectors' gain needs each sector's headroom in every round. PEAK<s> (0x050 +
4s, read-only) gives peak(n) of the last completed round of sector s, exactly as the exponent rule
defines it, in bits 15:0, and in bit 16 whether that round had a saturation event. Its register
map entry and the cases in which requests meet are given in Topsail-ULC interface, under Round peak
registers (ECO 1 build). No other address, port, latency or throughput changes.

Logic
~~~~~

Every value written to the accumulator passes the sector's store stage with store_write: the sums
of remotes 1 to 3 one cycle after the exponent rule's flags take them at the sum stage, and the
remote-0 writes after their shift. Each sector registers the larger magnitude of the I and Q values
that its store stage writes, or 0 in a cycle without a write. The crossbar registers sum_boundary
once more as round_end. The register file keeps, for each sector, a running peak of these
magnitudes and a saturation flag fed by the sector's saturation events, and at round_end a 17-bit
register takes both at once while the running values restart.

The ECO's registers keep their enable multiplexers and stand behind no clock gate, although they
form groups of 4 bits or more. The ECO makes no gate or clock leaf of its own, since it keeps the
block's clock tree and hangs its flops on the block's leaves, and its synthesis infers no gate.

At round_end the magnitude register holds the round's last write and the store stage holds the
next round's first write, so PEAK<s> covers the writes of one round, as the flags do. No
saturation event falls at sum_boundary or round_end, because those cycles hold remote-0 sums,
which are never clamped. PEAK<s> changes once a round, at the second clk edge after the one that
raises sector<s>_first for the round's readout, and the register file samples it in one clk cycle,
which is why a read returns the whole value of one round. The exponent rule itself is unchanged,
and the peak is kept whatever the exponent mode. A reset of the clk domain clears the magnitudes,
the running values and the registers, and the first round_end after the reset loads the cleared
values, so PEAK<s> reads 0 until round 0 has completed.

The running peak and PEAK<s> stand in the register file and not in the sectors. The sectors' logic
lies east of the east SRAM column, whose routing the release 1.2 layout fills, and the column is
then crossed by the 32 magnitude bits and round_end, one wire fewer than the 34 bits of the two
PEAK registers would need. Kept in the sectors, the peak logic's 600 cells and their buffers left
the ECO's route with thousands of markers east of the column, and a sector's peak path 4 ns over
the clock period after routing; it was pipelined once and then split as above.

Layout
~~~~~~

ECO 1 is made on the block's routed layout of the same checkout by scripted stages, each on the
last one's database, and signed off under its own configuration (topsail_ulc_eco1), whose frozen
items are the ports, pins and their order, the outline, the placement of every cell of the block
and the clock tree, with met5 unchanged. Release 1.3 built it on release 1.2's layout, and
release 1.4 on its own, whose clock leaves and drives are sized for power (Power). Release 1.5's
block has spare clock leaves for it (Clock gating). On the release 1.7 block the stages below
build ECO 1 with a clean route, but its layout misses setup by 0.113 ns from crossbar sector 0 to
the register file, one clock leaf's edge by 8.5 ps, and the goals on cells added and removed (run
eco1-fence).

1. The patched RTL is synthesised by the block's own script. Registers of both syntheses are paired
   by name and compared by their next state (a clock gate counts as an enable) on random leaf
   values, in nine batches of different one-densities; a register that reads a new register is
   changed whatever the values show. The changed registers are read_data_hold[16:0] and error_hold.
2. The new synthesis's cones of the changed registers and of the 101 new registers are copied into
   the database, cut where the layout has a net of the same function on every batch (150 nets on
   release 1.2's block, 142 on release 1.7's), which leaves 756 and 801 gates. The old cones'
   gates that nothing reads any more are removed (426 on release 1.2's block, 438 on release
   1.7's).
3. The new flops are the scan twins of the synthesised ones. Each joins the leaf whose box of
   sinks, with the flop in it, is smallest: a clock leaf of the ungated registers on its clock, at
   most four new flops a leaf and none on a leaf that clocks an SRAM, and a reset and a
   scan-enable leaf of the registers on its reset, at most eight a leaf. A reset or scan-enable
   pin that no leaf reaches within 300 um gets a leaf of its own, a copy of the nearest leaf's
   buffer on that buffer's input net, so those trees keep their depth. A clock leaf takes a new
   flop only while the edge at its driver stays under 145 ps at tt by an estimate: the sinks' pin
   capacitance and 0.19 fF per um of their rectilinear spanning tree, on a line of load against
   edge for each driver master, fitted on the block's layout under sign-off's extraction at tt
   (scripts/clock_leaf_fit.tcl). A flop that no leaf with room reaches within 150 um moves into
   the box of the nearest leaf, of the 40 nearest, that has room for it. The leaves that release
   1.4 sizes down leave less room: among the 12 nearest, 41 of the 101 new flops found none. The
   block's spare clock leaves take up to 24 new flops each under the same estimate. No clock leaf
   of its own is made: hung on a leaf net, it would turn that net
   into a trunk net, which must route on met3 and met4 alone. Each new flop joins the chain
   of its nearest clk flop, and one run of consecutive clk flops then crosses each boundary between
   neighbouring chains, so the lengths differ by one at most.
4. The new cells are spread by the placer with every other cell locked, fenced to their unit's side
   of the macro columns and kept out of the channels, then sized and buffered on placement
   parasitics with the base cells and their nets held, and legalised. The repair rebuilds no
   cones and moves no cells. Sector 0's new cells are fenced to the crossbar strip's rows from
   1,100 um up, which the release 1.7 block leaves to fill, since the rows beside its store
   stage are full: fenced to the rows of the sector's own cells, they spread from 650 to 1,104
   um and missed setup by 3.96 ns (run eco1-release-1-7), and kept beside the store stage they
   left the route 3,735 markers (run eco1-room).
5. The nets whose pins changed are routed by an incremental route of the routed database. The
   wiring of the trunk nets and of the nets on SRAM pins, with their drawn access, and of every
   base net of 800 um or more is held; the router moves other nets where it needs room.
6. The route ECO's rounds run with every base cell dont_touch and locked, each round judged on the
   sign-off extraction of each corner with that corner's own rules. A base cell that drives a net
   over a limit is set free for the round, to be sized in place or have its net buffered, and
   stays locked; the cells so sized count as resized cells. The rounds' own sizing takes only a master that fits where the
   cell stands, clear of its neighbours and their padding, and every base cell stays locked
   through the legalisation. The rounds' own routes hold the trunk's wiring and that of the nets
   on SRAM pins, as step 5 does. A round that moves a base cell, or leaves a macro pin over a
   limit that was not over before, is taken back. Fill and the GDS follow.

Goals
~~~~~

The ECO's own figures are bounded from the patched synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells added
     - 1,714
     - The 756 gates and 101 registers of the patch, and as many again for the buffers of the
       placement repair and the route ECO, the diodes and the own leaves
   * - Cells removed
     - 426
     - The gates of the replaced cones of read_data_hold[16:0] and error_hold that nothing else
       reads, counted on release 1.2's block; release 1.7's cones hold 438, a listed miss
   * - Cells resized
     - 10
     - Only new cells are sized, but for the few base drivers of nets that the new wiring took over
       a limit
   * - Cells moved
     - 0
     - Every base cell is locked
   * - Nets rerouted
     - 7,500
     - The nets on the pins of the patch's 857 cells, with the leaves and scan links they join
       (about 2,900), as many again that the router moves to make room, and the route ECO's
       rounds, which reroute up to a third more

Verification
~~~~~~~~~~~~

The reference model keeps the last round's peak and saturation of each sector and returns them at
PEAK<s>. Its tests cover a full-scale peak of 32,768, peaks of 16,383 and 4,095 just under the two
thresholds, the saturation bit, partial sums, manual mode, reset and the refused write.

For each output round the testbench's reference records the range of the peak and the saturation
over every combination of gates and settings that matches the round's outputs. A PEAK read is
judged once every readout that started before its end has been checked, against the whole values
of the rounds that the register may have held during the transfer, or 0 before the first readout
after a reset. The test ``+test=peak`` drives each remote with a constant on I or Q, so that channel
0 clamps in the FFT and manual exponents give known peaks, and covers:

* peaks of 32,768, 32,767, 16,383 and 4,095, and a round with saturation events,
* reads started from 5 cycles before to 4 cycles after a readout start, while both fields change
  with every round, with values of the round before and of the round after both seen,
* writes to both registers, which must fail and change nothing,
* presetn alone during a read and during a write, each followed by a read in the first pclk cycle
  after it, which must return the unchanged peak,
* rst_n alone in traffic, with a read in the first pclk cycle after it, reads of 0 before and
  after the boundary of round 0, and reads of round 0 once its readout has started,
* manual and automatic exponent mode, with the peak on I and on Q of both the remote-0 writes and
  the sums,
* a round whose last write (channel 63 of remote 3) is its peak, with and without a clamp,
* partial sums above the final sums (channel-0 constants of +24,000, +24,000, -24,000 and -24,000
  on the four remotes).

A read whose take cycle the testbench knows is judged against the round of that cycle exactly,
and a read that the testbench drops (pending at rst_n, or older than its record of rounds) fails
the peak test. The other tests read PEAK<s> with the rest of the register map, and the registers
test takes 0x058 and 0x05C as unmapped words in place of 0x050 and 0x054. The ECO's sign-off runs
the function checks (design, testbench, coverage and mutants) on the patched sources, and its gate
simulation and equivalence on the ECO's final netlist. The patched testbench also runs on a netlist
(``make eco-patched-bench``). The release 1.2 testbench, unchanged, runs on the ECO's netlists
(``make eco-base-bench``), where its registers test passes only if its errors are exactly the
reads of 0x050 and 0x054 completing without an error response and the refused transfers that they
take from its count.
