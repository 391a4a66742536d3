Topsail-ULC interface
=====================

Ports
-----

Every output is driven from a flip-flop. Data outputs of a sector (first, i, q and exponent) are zero
while its valid is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk
     - in
     - 1
     - S
     - Word clock, 76.8 MHz
   * - rst_n
     - in
     - 1
     - S
     - clk-domain reset, active low, asynchronous assertion, low for at least one clk period
       (13.02 ns)
   * - remote_sync
     - in
     - 1
     - W
     - Round start from the head-end, common to all remotes
   * - remote<r>_valid
     - in
     - 1
     - W
     - A sample of remote r (r = 0 .. 3) is presented
   * - remote<r>_i, remote<r>_q
     - in
     - 14
     - W
     - Two's complement I and Q
   * - sector<s>_valid
     - out
     - 1
     - E
     - A channel sum of sector s (s = 0, 1)
   * - sector<s>_first
     - out
     - 1
     - E
     - Channel 0 of a round
   * - sector<s>_i, sector<s>_q
     - out
     - 16
     - E
     - Mantissas
   * - sector<s>_exponent
     - out
     - 4
     - E
     - Exponent of the round
   * - pclk
     - in
     - 1
     - S
     - APB clock, 50 MHz, asynchronous to clk. pclk may stop between transfers. The datapath does
       not use it, and the 16 cycles after the release of rst_n (APB transfers) count only while
       it runs
   * - presetn
     - in
     - 1
     - S
     - pclk-domain reset, active low, asynchronous assertion, low for at least one pclk period
       (20.0 ns)
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - S
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - S
     - Byte address, word aligned (bits 1:0 are ignored)
   * - apb_pwdata
     - in
     - 32
     - S
     - Write data
   * - apb_prdata
     - out
     - 32
     - S
     - Read data, valid with apb_pready in a read, zero otherwise, also in a read that completes
       with apb_pslverr
   * - apb_pready, apb_pslverr
     - out
     - 1
     - S
     - APB3 response; pslverr is valid only with pready
   * - test_mode
     - in
     - 1
     - S
     - 1 in every test mode, 0 in functional mode
   * - scan_en
     - in
     - 1
     - S
     - Scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8
     - S
     - Eight scan chains

Remote pins lie along the west edge from remote 0 at the north end to remote 3 at the south, with
remote_sync north of remote 0. Sector
pins lie on the east edge, sector 0 north of sector 1.

Sample input
~~~~~~~~~~~~

A remote presents a sample by holding ``remote<r>_valid`` high for one cycle with I and Q. Nominally
each remote presents one sample every fourth cycle, in any phase, and the phases of the remotes are
independent. The first cycle after reset in which remote_sync is high starts the slot counters (see
the specification's schedule), and valids before it are ignored. Samples are taken at the first valid of each slot, further valids in the
slot are dropped and counted, and a slot without a valid gives a zero sample and is counted.

Sector output
~~~~~~~~~~~~~

Each round of 256 cycles, each sector presents 64 consecutive valid cycles carrying channels 0 to 63
in order, with first high on channel 0. Both sectors present the same round in the same cycles. The
latency from the round's last input sample to its last sector sum is the same for every round and
at most 420 cycles.

APB transfers
~~~~~~~~~~~~~

The target follows APB3. ``apb_pready`` is low in the setup phase and stays low in the access phase
until the transfer has crossed into clk and back, which takes several pclk cycles: ``apb_pready``
rises after at most 12 wait states, in the first transfer after presetn as well. A transfer
completes in the cycle in which ``apb_pready`` is high. apb_pslverr flags an unmapped address, a
write to a read-only register, or an access while the clk domain is in reset, or until pclk has run
16 cycles after the release of rst_n, and such a transfer has no effect.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read as zero and
are ignored on write. Defaults apply after a reset of the clk domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Description
   * - 0x000
     - ID
     - RO
     - 0x554C_0000 + TAPS
     - Block identifier and taps per branch
   * - 0x004
     - STATUS
     - RO
     - 0
     - Bit 0: slot counters running. Bit 1: energy detector started, set at the detector's first
       evaluation in processing round TAPS - 1.
   * - 0x008
     - ROUTING
     - RW
     - 0xFF
     - Bit 4s + r: remote r feeds sector s
   * - 0x00C
     - EXPONENT_CONTROL
     - RW
     - 0
     - Bits 3:0 manual exponent of sector 0, bit 4 manual mode of sector 0; bits 11:8 and bit 12
       the same for sector 1
   * - 0x010 + 4r
     - THRESHOLD<r>
     - RW
     - 0
     - Bits 15:0 THRESHOLD_ON, bits 31:16 THRESHOLD_OFF of remote r, on the scale of E
   * - 0x020 + 4r
     - MISSING_COUNT<r>
     - RO, write clears
     - 0
     - Bits 15:0: slots of remote r without a valid, saturating at 65,535
   * - 0x030 + 4r
     - EXTRA_COUNT<r>
     - RO, write clears
     - 0
     - Bits 15:0: dropped second valids of remote r, saturating
   * - 0x040 + 4s
     - SATURATION_COUNT<s>
     - RO, write clears
     - 0
     - Bits 15:0: saturation events of sector s, saturating
   * - 0x048 + 4s
     - EXPONENT<s>
     - RO
     - 0
     - Bits 3:0: exponent of the round that sector s is accumulating
   * - 0x100 + 8r + 4w
     - FORCE_ON<r>_<w>
     - RW
     - 0
     - Bit c forces channel 32w + c of remote r on (w = 0, 1)
   * - 0x180 + 8r + 4w
     - FORCE_OFF<r>_<w>
     - RW
     - 0
     - Bit c forces channel 32w + c of remote r off

Every other address is unmapped. A write to ID, STATUS or EXPONENT<s> is an error. Any write to a
counter, whatever its data, clears it.

Round peak registers (ECO 1 build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection applies to the ECO 1 build only. Release 1.2 leaves 0x050 and 0x054 unmapped, as
above. The ECO 1 build maps them as two read-only registers, from which software that sets the
sectors' gain reads each sector's headroom per round. No other address changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Description
   * - 0x050 + 4s
     - PEAK<s>
     - RO
     - 0
     - Bits 15:0: peak(n) of the last completed round of sector s, exactly as the exponent rule of
       the specification defines it (-32,768 reads as 32,768). Bit 16: that round had a saturation
       event.

Both fields come from one round. They change once a round, at the second rising clk edge after the
one that raises sector<s>_first for the readout of the round that they then hold.
The peak is kept in manual and automatic mode alike. A write to PEAK<s> is an error, as for
EXPONENT<s>.

.. list-table::
   :header-rows: 1

   * - Case (ECO 1 build)
     - Outcome
   * - PEAK<s> read at the round boundary
     - The value of the round before or of the round after is returned (free), never bits of one
       with bits of the other
   * - A write to PEAK<s>
     - Completes with apb_pslverr and no effect
   * - rst_n asserted
     - PEAK<s> returns to 0 and reads 0 until the first round after the reset has completed
   * - presetn asserted
     - PEAK<s> keeps its value, and a read in the first pclk cycle after presetn ends returns it

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - FORCE_ON and FORCE_OFF both set for a channel
     - The channel is off
   * - THRESHOLD_OFF above THRESHOLD_ON
     - The on test wins: E at or above ON turns the gate on
   * - ROUTING or EXPONENT_CONTROL written near an accumulator round boundary
     - The new value applies from the round that starts at the first boundary after the write reaches
       clk. Whether a boundary in the same cycle counts is free, but every output round uses exactly
       one value
   * - THRESHOLD or a mask written while channels are being evaluated
     - Channels evaluated after the write reaches clk use the new value. The channel evaluated in the
       same cycle may use either
   * - A counter cleared in a cycle in which it increments
     - The clear wins, and that event is not counted
   * - A counter read while it increments
     - The value before or after the increment is returned (free)
   * - A second valid of a remote in one slot
     - Dropped and counted in EXTRA_COUNT
   * - An APB access while the clk domain is in reset, or until pclk has run 16 cycles after the
       release of rst_n
     - Completes with apb_pslverr and no effect
   * - presetn asserted during a write
     - The write takes effect completely or not at all (free)
   * - presetn asserted during a read
     - No effect
   * - rst_n asserted during a transfer
     - The transfer completes with apb_pslverr and no effect. A transfer that the clk domain took
       in the last pclk cycles before the reset may still complete without an error. A read then
       returns the value from before the reset, and the reset returns a written register to its
       default. Nothing is written after the reset ends
   * - A transfer starting in the first pclk cycle after presetn ends
     - Taken normally
