=====================
inr_slice interface
=====================

The inr_slice adds packets of FP32 or BF16 vectors into an accumulation buffer of 256 rows, each
row holding eight FP32 sums. Packets arrive on a 128-bit AXI4-Stream receive port. Each packet
belongs to one of 16 reductions (contexts), and once a context has received the number of good
packets that software set for it, its rows are rounded back to the packet format, sent on a
128-bit AXI4-Stream transmit port and cleared to zero. A packet that ends with a CRC error, or
breaks one of the rules below, is rolled back, so the buffer only ever holds sums of good packets.
Software sets up contexts and reads status through a request and acknowledge register port on its
own clock.

This document gives everything that can be seen at the ports and registers. The internal
structure, the floorplan and the timing budgets are in the inr_slice plan.

Clocks and ports
================

``core_clk`` runs at 850 MHz (1.176 ns) and ``cfg_clk`` at 200 MHz (5.0 ns). The two clocks are
asynchronous to each other. Every port except the clocks, resets and scan ports belongs to one of
them. All outputs come straight from flops, and every input goes only into flops, apart from the
small amount of logic that decides ``rx_tready`` (see `Receive flow control`_).

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 6 7 10 7 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``rx_tvalid``
     - in
     - 1
     - core_clk
     - west
     - receive beat valid
   * - ``rx_tready``
     - out
     - 1
     - core_clk
     - west
     - receive beat accepted when high together with ``rx_tvalid``
   * - ``rx_tdata``
     - in
     - 128
     - core_clk
     - west
     - header on the first beat of a packet, payload after it
   * - ``rx_tkeep``
     - in
     - 16
     - core_clk
     - west
     - byte keep of a payload beat, ignored on the header
   * - ``rx_tlast``
     - in
     - 1
     - core_clk
     - west
     - last beat of a packet
   * - ``rx_crc_err``
     - in
     - 1
     - core_clk
     - west
     - CRC verdict, read on the ``rx_tlast`` beat only
   * - ``tx_tvalid``
     - out
     - 1
     - core_clk
     - east
     - transmit beat valid
   * - ``tx_tready``
     - in
     - 1
     - core_clk
     - east
     - transmit beat taken when high together with ``tx_tvalid``
   * - ``tx_tdata``
     - out
     - 128
     - core_clk
     - east
     - drain header, then rounded rows
   * - ``tx_tlast``
     - out
     - 1
     - core_clk
     - east
     - last beat of a drain
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - south
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - write data, bits [31:8] not used by any register
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - one-cycle completion pulse
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid in the ``reg_ack`` cycle only
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock
   * - ``core_rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - south
     - register port reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - scan chain inputs, chains 0 to 7 on core_clk and chain 8 on cfg_clk
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - scan chain outputs, tied low in the RTL and connected by scan insertion

Both streams follow the AXI4-Stream rules. Once ``tx_tvalid`` is high it stays high, with
``tx_tdata`` and ``tx_tlast`` unchanged, until the beat is taken. The only exception is a core
reset, which drops ``tx_tvalid`` at once. The block has no ``tx_tkeep``, and every byte of a
transmit beat is valid.

The parameter ``LANES`` sets the number of FP32 adders and can be read in the PARAM register. It is
8, and the RTL builds no other value.

Receive packets
===============

Every packet starts with one header beat, followed by its payload beats. The beat after a
``rx_tlast`` beat is always taken as the next header.

.. list-table:: Receive header (first beat of a packet)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [3:0]
     - context
     - 0 to 15
   * - [15:8]
     - start row
     - 0 to 255
   * - [17:16]
     - format
     - 0 FP32, 1 BF16, 2 and 3 reserved
   * - [31:24]
     - count - 1
     - count is the number of rows the packet covers, 1 to 256

All other header bits are ignored, and so is ``rx_tkeep`` on the header beat. For example, a
BF16 packet for context 3 covering rows 64 to 71 has the header word 0x0701_4003 in bits [31:0]
(count - 1 = 7, format 1, start row 0x40, context 3).

An FP32 packet has 2 x count payload beats, and each beat updates one half-row of four elements.
A BF16 packet has count payload beats, and each beat updates a whole row of eight elements, so
it touches both half-rows. We say that a beat *touches* the half-rows that it updates.

.. list-table:: Payload mapping
   :header-rows: 1
   :widths: 12 18 14 28 28

   * - Format
     - Beat j updates
     - Half-row h
     - Element and its bits
     - Keep bits of the element
   * - FP32
     - row start + j/2
     - j mod 2
     - element 4h+i from [32i+31:32i], i = 0 to 3
     - ``rx_tkeep[4i+3:4i]``
   * - BF16
     - row start + j
     - 0 and 1
     - element i from [16i+15:16i], i = 0 to 7
     - ``rx_tkeep[2i+1:2i]``

Here j counts payload beats from 0, and j/2 is rounded down. Row element e (0 to 7) is summed in
lane e. Half-row 0 holds elements 0 to 3 and half-row 1 holds elements 4 to 7.

An element's lane is *kept* when all of its keep bits are 1, and *not kept* when all are 0. A
lane that is not kept adds -0.0 (0x8000_0000), which leaves the old value unchanged bit for bit,
including +0, -0, the infinities and the canonical NaN. An element with some keep bits 1 and
some 0 is *partly kept*. That lane also adds -0.0, the beat is still written, and the packet
breaks a rule (see `Packet rules and verdict`_).

A short FP32 packet shows the mapping. Context 5 has CTX_TARGET[5] = 1, and row 10 holds zeros.

.. list-table:: Example FP32 packet, context 5, row 10, count 1
   :header-rows: 1
   :widths: 10 48 10 8 24

   * - Beat
     - ``rx_tdata`` (bits 127 to 0)
     - ``rx_tkeep``
     - ``rx_tlast``
     - Meaning
   * - header
     - 0x0000_0000_0000_0000_0000_0000_0000_0A05
     - any
     - 0
     - context 5, start row 10, FP32, count 1
   * - 0
     - 0x7F80_0000_0000_0001_C020_0000_3F80_0000
     - 0xFFFF
     - 0
     - row 10, half 0: 1.0, -2.5, a subnormal, +inf
   * - 1
     - 0x0000_0000_4049_0FDB_8000_0000_3F80_0000
     - 0x0FFF
     - 1
     - row 10, half 1: 1.0, -0.0, 3.1415927, element 7 not kept

With ``rx_crc_err`` low on beat 1, row 10 then holds 0x3F80_0000, 0xC020_0000, 0x0000_0000,
0x7F80_0000, 0x3F80_0000, 0x0000_0000, 0x4049_0FDB and 0x0000_0000 in elements 0 to 7. The
subnormal is flushed to +0, and +0 + -0 gives +0 in elements 5 and 7. The context completes at
once and drains (see the example under `Drain`_).

Arithmetic
==========

Each lane computes old + new in IEEE 754 binary32 with round to nearest even, with these
additions.

* A subnormal input is replaced by a zero of the same sign before the add.
* A subnormal result is replaced by a zero of the same sign. Such a result is always exact, so
  no rounding question arises.
* Every NaN result, from a NaN input or from +inf + -inf, is the canonical NaN 0x7FC0_0000.
* An exact zero result is +0, except that (-0) + (-0) gives -0.
* Overflow rounds to +inf or -inf.
* A BF16 element b is widened exactly to the FP32 word {b, 16'h0000}, and then flushed like any
  other input.
* Sums follow arrival order. An element's value is ((0 + a1) + a2) + ... over the good packets in
  the order in which they were accepted. A failed packet leaves no trace.

The buffer therefore never holds a subnormal or a NaN other than 0x7FC0_0000.

.. list-table:: FP32 examples
   :header-rows: 1
   :widths: 30 30 20 20

   * - old
     - new
     - sum
     - Note
   * - 0x7F7F_FFFF
     - 0x7F7F_FFFF
     - 0x7F80_0000
     - overflow
   * - 0x7F80_0000
     - 0xFF80_0000
     - 0x7FC0_0000
     - inf - inf
   * - 0x3F80_0000
     - 0x7FA0_0000
     - 0x7FC0_0000
     - NaN input
   * - 0x0080_0001
     - 0x8080_0000
     - 0x0000_0000
     - subnormal result flushed to +0
   * - 0x0080_0000
     - 0x8080_0001
     - 0x8000_0000
     - subnormal result flushed to -0
   * - 0x3F80_0000
     - 0xBF80_0000
     - 0x0000_0000
     - exact zero
   * - 0x8000_0000
     - 0x8000_0000
     - 0x8000_0000
     - (-0) + (-0)
   * - 0x3F80_0000
     - 0x0000_0001
     - 0x3F80_0000
     - subnormal input flushed

Packet rules and verdict
========================

The verdict of a packet is taken on its ``rx_tlast`` beat. A packet is good when it breaks no
rule and ``rx_crc_err`` is 0 on that beat. Otherwise it fails. A failed packet counts once, in
CRC_ERRS when ``rx_crc_err`` is 1 on its last beat and in RULE_ERRS otherwise. A good packet counts
in GOOD_PKTS. The last beat is the ``rx_tlast`` beat, also when that is the header beat itself or a
dropped beat of a long packet.

.. list-table:: Rules
   :header-rows: 1
   :widths: 8 42 50

   * - Kind
     - Rule broken when
     - What happens to the payload
   * - header
     - the format is 2 or 3
     - accepted and dropped
   * - header
     - start + count > 256 (a wrap)
     - accepted and dropped
   * - header
     - CTX_TARGET of the context is 0 in the cycle the header is accepted
     - accepted and dropped
   * - header
     - the context is OPEN with a different start row, count or format
     - accepted and dropped
   * - header
     - the header beat carries ``rx_tlast`` (no payload)
     - none
   * - payload
     - a lane is partly kept
     - written, with -0.0 in that lane, then rolled back
   * - payload
     - ``rx_tlast`` comes before the last expected beat (short)
     - written up to and including the ``rx_tlast`` beat, then rolled back
   * - payload
     - no ``rx_tlast`` on the last expected beat (long)
     - written up to the last expected beat, later beats up to and including the ``rx_tlast``
       beat dropped, then rolled back

A packet that breaks a header rule writes nothing, so it needs no roll-back, and it never waits.
A packet with a well-formed header that fails for any reason is rolled back. The roll-back
(restore) returns every half-row that the packet wrote to its value from before the packet, bit
for bit, and touches no other half-row. A header is checked in the cycle in which it is accepted,
against CTX_TARGET in that cycle and the contexts as left by the verdicts of all earlier packets
and by every drain that has ended (last row cleared) by the end of that cycle.

Contexts
========

Each of the 16 contexts is in one of four states.

.. list-table:: Context states
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - IDLE
     - 0
     - no reduction in progress, the state after a core reset
   * - OPEN
     - 1
     - at least one good packet received, range and format fixed
   * - QUEUED
     - 2
     - complete, waiting for the drain
   * - DRAINING
     - 3
     - its rows are being sent and cleared

The transitions are these.

* A good packet for an IDLE context opens it. The context takes that packet's start row, count
  and format, and its contributions become 1. A failed packet for an IDLE context leaves it IDLE
  with nothing recorded.
* A good packet for an OPEN context adds 1 to its contributions.
* After either of these, a context whose contributions are at least its CTX_TARGET is complete.
  It becomes QUEUED and joins the drain queue. With CTX_TARGET = 1, a context goes from IDLE to
  QUEUED at its first good packet.
* A QUEUED context becomes DRAINING when the drain takes it, in completion order.
* A DRAINING context becomes IDLE when its last row has been cleared, which can come before or
  after its ``tx_tlast`` beat is taken (see `Drain`_).
* A core reset returns every context to IDLE.

Contributions are 8 bits, and CTX_TARGET is at most 255, so they never wrap.

Rules for waiting
-----------------

A packet with a well-formed header *waits* while its context is QUEUED or DRAINING, or while its
row range overlaps the range of any QUEUED or DRAINING context. Its header is accepted and checked
as above, but its first payload beat is not: ``rx_tready`` is low from the cycle after the header
until the wait ends, and the first payload beat can be accepted from the first cycle in which no
such context is left. Because the check counts the previous packet's verdict, a packet right
behind the packet that completed its context always waits. A drain whose last row is cleared in
the cycle the header is accepted no longer makes it wait. A header that breaks a rule never waits,
whatever its context or rows, because its payload is dropped.

The wait protects two things. A finished context never takes a contribution of the next
reduction, and a packet whose header names the wrong context or rows (it will fail its CRC) can
never write into, or roll back, rows that a drain has read or cleared.

Two OPEN contexts with overlapping ranges are a software error that the block does not detect.
Both add into the shared rows, in arrival order. When the first of them completes, its drain
sends those rows with both contexts' contributions and clears them. Packets of the other context
wait during that drain, as above, and afterwards continue from zero in the shared rows.

Receive flow control
====================

``rx_tready`` comes from a flop and is decided one beat ahead. Without row conflicts, waits for a
drain and failed packets, the port accepts one 128-bit beat in every cycle, headers included. At
850 MHz that is 128 bits x 850 MHz = 108.8 Gb/s.

A *row conflict* is the case of two back-to-back packets in which the first payload beat of the
second touches a half-row that the last payload beat of the first touched, with only the header
in between. The two updates would then enter the pipeline two cycles apart (d = 2), one cycle
closer than the three-cycle add loop allows. The first payload beat of the second packet is then
accepted and held for one cycle in the input register, with ``rx_tready`` low in the cycle after
its acceptance. This happens only when the last payload beat, the header and the first payload
beat are accepted in consecutive cycles (not counting the hold cycle of a last payload beat that
was itself held). A gap of a cycle anywhere in between gives d = 3 and no hold.

The distance counts the edges at which the beats leave the input register. A payload beat leaves it
one cycle after its acceptance, or two after a row conflict hold. A first payload beat that was held
thus leaves one cycle late, so when it is also its packet's last payload beat, the first payload
beat of the next packet on the same half-row is again at d = 2 and is held too. One-row packets on
one row back to back therefore take three cycles each (header, payload, hold). Updates of one
half-row three or more cycles apart need no hold, because the sum is forwarded. The port shows no
other effect of forwarding.

``rx_tready`` is low only for these causes:

* The one-cycle hold for a row conflict.
* A packet that waits for a drain (see `Rules for waiting`_).
* A restore, from the second cycle after the failed packet's last beat (the third when that beat
  was held for a row conflict) until the roll-back is done. It ends at most count + 24 cycles
  after that beat.
* A core reset, from the edge at which it takes hold until the initialisation sweep has written
  zero into every row. ``rx_tready`` rises at least 128 and at most 140 cycles after
  ``core_rst_n`` rises.

The header after a failed packet can be accepted in the cycle after the failed last beat, or two
cycles after it when that beat was held for a row conflict. It then waits in the input register
until the restore is done. Apart from this header and the row conflict hold, no beat is ever held
after its acceptance.

Every accepted payload beat is written into the buffer at most 8 cycles after its acceptance.
This bound cannot be seen at the ports. The RTL assertions ``a_payload_hold_short``,
``a_accept_to_write``, ``a_wait_not_accepted`` and ``a_no_write_into_busy`` check it and the
rules for waiting in every testbench run, and the pipeline model checks them as well.

Drain
=====

Completed contexts are drained one at a time, in the order in which they completed. When the
drain takes a context from the queue, it first waits 8 cycles, so that every write of the packet
that completed the context is in the buffer. It then sends one header beat and each row of the
context's range in ascending order, and clears each row to zero after reading it.

.. list-table:: Drain header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [3:0]
     - context
     - 0 to 15
   * - [15:8]
     - start row
     - as opened
   * - [17:16]
     - format
     - 0 FP32, 1 BF16
   * - [31:24]
     - count - 1
     - as opened
   * - [39:32]
     - contributions
     - good packets summed, as at completion

All other bits of the header beat are 0. After the header, an FP32 row is sent as two beats,
half 0 then half 1, with element 4h+i in bits [32i+31:32i] as held in the buffer. A BF16 row is
sent as one beat with element i rounded to BF16 in bits [16i+15:16i]. ``tx_tlast`` is set on the
last beat only. A drain of n rows thus has 2n + 1 beats in FP32 and n + 1 beats in BF16.

Rounding to BF16 keeps bits [31:16] of the FP32 sum and rounds to nearest even on bits [15:0].
The canonical NaN becomes 0x7FC0. A value above the largest BF16 number carries into the exponent
and becomes an infinity of its sign. The buffer holds no subnormals, so no BF16 subnormal is
produced.

.. list-table:: FP32 to BF16 examples
   :header-rows: 1
   :widths: 30 20 50

   * - FP32 sum
     - BF16
     - Note
   * - 0x3F80_8000
     - 0x3F80
     - tie, kept even
   * - 0x3F81_8000
     - 0x3F82
     - tie, rounded up to even
   * - 0x3F80_8001
     - 0x3F81
     - above half
   * - 0x7F7F_FFFF
     - 0x7F80
     - carries into +inf
   * - 0xFF7F_8000
     - 0xFF80
     - tie, carries into -inf
   * - 0x7FC0_0000
     - 0x7FC0
     - canonical NaN
   * - 0x0080_0000
     - 0x0080
     - smallest normal

The packet of the example under `Receive packets`_ completes context 5, and its drain is these
three beats.

.. list-table:: Example drain, context 5, row 10, FP32
   :header-rows: 1
   :widths: 10 55 10 25

   * - Beat
     - ``tx_tdata`` (bits 127 to 0)
     - ``tx_tlast``
     - Meaning
   * - header
     - 0x0000_0000_0000_0000_0000_0001_0000_0A05
     - 0
     - 1 contribution, count 1, FP32, row 10, context 5
   * - 1
     - 0x7F80_0000_0000_0000_C020_0000_3F80_0000
     - 0
     - row 10, half 0
   * - 2
     - 0x0000_0000_4049_0FDB_0000_0000_3F80_0000
     - 1
     - row 10, half 1

The drain shares the buffer's ports with the receive path, which comes first, and takes only the
ports that receive leaves free. With ``tx_tready`` always high, sustained FP32 traffic of other
contexts on the receive port and no failed packet, a drain of n rows, FP32 or BF16, takes at most
2n + 16 cycles from the cycle in which its header beat is first presented to the cycle in which its
``tx_tlast`` beat is taken. The header beat is presented at most 24 cycles after the acceptance of
the last beat of the completing packet, when no other drain is active or queued and no restore
runs. A restore pauses the drain. Back-pressure on the transmit port stops the drain where it is,
and the context stays DRAINING.

The drain ends when its last row is cleared, and the transmit port does not hold that up. Up to
four beats of the drain, the ``tx_tlast`` beat among them, can still wait in the transmit registers
then. The last clear can also come after the ``tx_tlast`` beat is taken, but at most 2 cycles
after it, unless a restore runs in between and pauses the clears for its length.

The drain reads the beats in order, up to two in a cycle, and clears them in the same order, up
to two in a cycle and never in the cycle of their read. A second read or clear is made only
together with the first, and only when receive leaves its port free as well. The pipeline model
(inr_slice plan, Protocol models) checks these rules against every receive pattern of its
packets. Every beat read holds exactly the good sums of its half-row, and no port takes two reads
or two writes in one cycle. The model also shows that the 8-cycle wait has four cycles to spare.
The first row is read 11 cycles at the earliest after the last beat of the completing packet has
left the input register, and that beat is written 6 cycles after it left. The model holds
``tx_tready`` high, so drains under transmit back-pressure are checked by the testbench only.

Registers
=========

The registers are 32 bits wide at byte addresses. Address bits [1:0] are ignored, so 0x011 to 0x013
access GOOD_PKTS. Reads of unmapped addresses return 0, and writes to them or to read-only
registers are ignored. Bits not listed read as 0. Reads have no side effects.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 14 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x494E_5202
     - block identifier, [7:0] revision
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0001
     - see below
   * - 0x008
     - PARAM
     - RO
     - 0x0000_0008
     - [3:0] LANES
   * - 0x010
     - GOOD_PKTS
     - RW
     - 0
     - good packets, any write sets 0
   * - 0x014
     - CRC_ERRS
     - RW
     - 0
     - packets failed with ``rx_crc_err``, any write sets 0
   * - 0x018
     - RULE_ERRS
     - RW
     - 0
     - other failed packets, any write sets 0
   * - 0x01C
     - DRAINS
     - RW
     - 0
     - drains completed (last row cleared), any write sets 0
   * - 0x020
     - WAIT_CYCLES
     - RW
     - 0
     - cycles with a payload beat held for a row conflict or a packet waiting for a drain, any
       write sets 0
   * - 0x024
     - TX_STALLS
     - RW
     - 0
     - cycles with ``tx_tvalid`` high and ``tx_tready`` low, any write sets 0
   * - 0x030
     - WIN_PAGE
     - RW
     - 0
     - [1:0] page of the buffer window
   * - 0x100 + 4c
     - CTX_TARGET[c]
     - RW
     - 0
     - [7:0] contributions that complete context c, 0 = not set up
   * - 0x140 + 4c
     - CTX_STATUS[c]
     - RO
     - 0
     - see below
   * - 0x800 + 4(8r + e)
     - WINDOW
     - RO
     -
     - element e of row 64 x WIN_PAGE + r, r = 0 to 63, e = 0 to 7

This map is revision 2, the block as changed by ECO after release 1.1: it adds TX_STALLS and reads
0x494E_5202 at ID. Revision 1 (releases 1.0 and 1.1) reads 0x494E_5201 at ID and 0 at 0x024, which
is unmapped there.

The counters are 32 bits and wrap. The reset column gives the value after a core reset. STATUS
reads 0x0000_0001 during the initialisation sweep and 0 once it has ended with no traffic.

TX_STALLS samples ``tx_tvalid`` and ``tx_tready`` in two flops before it counts, so a stall in
cycle k is in the count from cycle k + 2. A read performed in cycle r returns the stalls up to cycle
r - 2, and a read two or more cycles after the last stall is exact. A write performed in cycle c
wins over the increment for the stall of cycle c - 1, so that stall is in neither the value read
before the write nor the new count. The two sample flops are not reset: a core reset clears the
count on every edge that it holds, and ``tx_tvalid`` is low when it ends.

The other counters, STATUS and CTX_STATUS follow their events after the fixed delays in the table,
which gives the first cycle in which a read performed in the core sees each change. For example, a
good packet whose ``rx_tlast`` beat is accepted in cycle t, and not held, shows in CTX_STATUS to a
read performed in cycle t + 2 and in GOOD_PKTS from cycle t + 3. The last clear of a drain cannot be
seen at a port, but CTX_STATUS shows it from the next cycle.

.. list-table:: Register timing
   :header-rows: 1
   :widths: 22 22 56

   * - Register
     - Change
     - Timing
   * - GOOD_PKTS, CRC_ERRS, RULE_ERRS
     - a packet counted
     - the third cycle after its ``rx_tlast`` beat is accepted, the fourth after a row-conflict hold
       of that beat. A header with ``rx_tlast`` accepted right behind a failed packet is counted
       only after the roll-back, from the second cycle after ``rx_tready`` rises at its end.
   * - CTX_STATUS
     - a good packet (state, contributions, range)
     - the second cycle after its ``rx_tlast`` beat is accepted, the third after a row-conflict hold
       of that beat
   * - CTX_STATUS
     - QUEUED to DRAINING
     - the cycle after it becomes QUEUED, when no other context is QUEUED or DRAINING then.
       Otherwise the second cycle after the last clear of the drain before it, or, when a restore
       runs in the cycle after that clear, the cycle after STATUS[1] clears.
   * - CTX_STATUS
     - DRAINING to IDLE
     - the cycle after the drain's last clear
   * - DRAINS
     - a drain counted
     - the second cycle after its last clear
   * - STATUS[0]
     - sweep ended
     - clear from the cycle in which ``rx_tready`` rises after the core reset
   * - STATUS[1]
     - restore
     - set from the second cycle after the failed packet's last beat (the third after a row-conflict
       hold of that beat) until the roll-back is done, in the cycles in which ``rx_tready`` is low
       for the restore
   * - STATUS[2], STATUS[8:4]
     - drain and queue
     - the same cycles as the CTX_STATUS states that they count
   * - STATUS[3]
     - hold or wait
     - set in exactly the cycles in which ``rx_tready`` is low for a row-conflict hold or a drain
       wait
   * - WAIT_CYCLES
     - a cycle with STATUS[3] set
     - the next cycle

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [0]
     - initialisation sweep running
   * - [1]
     - restore running
   * - [2]
     - a context is DRAINING
   * - [3]
     - a payload beat is held for a row conflict, or a packet waits for a drain
   * - [8:4]
     - number of contexts in the QUEUED state, not counting the one DRAINING

.. list-table:: CTX_STATUS[c] (0x140 + 4c)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [1:0]
     - state, 0 IDLE, 1 OPEN, 2 QUEUED, 3 DRAINING
   * - [2]
     - format, 0 FP32, 1 BF16
   * - [15:8]
     - contributions
   * - [23:16]
     - start row
   * - [31:24]
     - count - 1

A context that returns to IDLE after its drain keeps its format, contributions, start row and
count - 1 until a good packet opens it again or a core reset sets them to 0. A failed first packet
changes none of them.

The window returns the FP32 bits of one buffer element as they are in the buffer at the cycle it
is read. Writes still in the pipeline are not forwarded. For example, with WIN_PAGE = 1 a read of
0x854 (r = 2, e = 5) returns element 5 of row 66. A window read waits for the end of the
initialisation sweep and for a cycle in which neither receive nor drain reads the macros that hold
the element. It can be served during a restore.

Register port
=============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four
unchanged until ``reg_ack``. ``reg_ack`` is high for exactly one ``cfg_clk`` cycle, and for a read
``reg_rdata`` is valid in that cycle only. Only reads give ``reg_rdata`` a meaning. After a write it
holds the written register's value from before the write, or 0 for an unmapped or window address.
The host may lower ``reg_req`` after ``reg_ack``, or keep it high and present the next access's
fields from the cycle after ``reg_ack``.

Inside, the access crosses to ``core_clk`` by a four-phase handshake. The bridge takes one
request at a time, and it takes the next one only after the core has seen the previous one end.
An access is performed in the core at a single ``core_clk`` cycle, and reads return the value at
that cycle. When neither side is in reset, ``reg_ack`` comes at most 16 ``cfg_clk`` cycles after
``reg_req`` rises or after the previous ``reg_ack``, whichever is later. A window read can take
longer. It waits as described under `Registers`_, and has no bound while receive and the drain keep
the read port of its macros busy.

.. list-table:: Example read of STATUS
   :header-rows: 1
   :widths: 20 80

   * - cfg_clk cycle
     - Host and block
   * - 0
     - host raises ``reg_req`` with ``reg_we`` = 0, ``reg_addr`` = 0x004
   * - about 7
     - ``reg_ack`` high for one cycle with ``reg_rdata`` = STATUS
   * - 8
     - host lowers ``reg_req``, or keeps it high with the next access

Resets
======

The two resets are active low and asynchronous at their pins. Each is synchronized by two flops
in its own domain, and every flop behind it is reset synchronously. A reset *takes hold* at the
edge at which those flops are first reset, the third or fourth rising edge of its clock after the
pin falls. It ends the same number of edges after the pin rises. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 14 43 43

   * -
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - Minimum low time
     - 40 ns (8 ``cfg_clk`` cycles), both clocks running
     - 20 ns (4 ``cfg_clk`` cycles), both clocks running
   * - Clears
     - contexts, drain queue, CTX_TARGET, counters, WIN_PAGE, the receive pipeline, the drain
       and the transmit registers
     - the register bridge only
   * - Keeps
     - the core-side read data register of the bridge
     - every register, the buffer, contexts, traffic
   * - Ports during the reset
     - ``rx_tready`` low, ``tx_tvalid`` low, ``tx_tlast`` low
     - ``reg_ack`` low
   * - After the reset
     - sweep writes zero into every row, 128 cycles, ``rx_tready`` low until it ends
     - bridge waits until the core's acknowledge is low, then takes requests
   * - Traffic cut off
     - a packet in progress and its roll-back are lost, a drain in progress stops without
       ``tx_tlast``
     - none

An access performed after a core reset reads the reset values until traffic changes them. A
packet whose beats straddle a core reset is lost, and the first beat accepted after the reset is
a header. Beats accepted after ``core_rst_n`` falls, up to and including the edge at which the
reset takes hold, are discarded with the rest of their packet, and a transmit beat taken in that
window is the last one of the cut drain. After a core reset every CTX_TARGET is 0, so every packet
breaks a rule until software sets the targets again.

Register accesses that meet a reset end as follows.

* An access that a core reset meets is either completed before the reset, with data from before
  it, or performed after the reset ends, with data from after it. It is acknowledged once. An
  access issued while the core is in reset is performed after the reset ends. A window read then
  also waits for the sweep, and returns zero unless traffic has written the element by then.
* An access acknowledged before a cfg reset takes hold is complete. An access still pending at
  that edge is never acknowledged. It is performed once or not at all, and the host must issue it
  again. A request still high when a cfg reset ends is taken as a new access. Every write has the
  same effect when repeated, so repeating is safe. A request raised in the first cycle after a cfg
  reset ends is taken as soon as the core's acknowledge of any earlier access has fallen.
* When both resets meet an access, the cfg reset rule applies.

The minimum lengths cover the synchronizer, one edge of every gated clock, and the register
handshake. The plan derives them.

After either reset, ``rx_tready``, ``tx_tvalid``, ``tx_tlast`` and ``reg_ack`` are known (not X)
from the cycle the reset takes hold. ``tx_tdata`` and ``reg_rdata`` are data and are defined only
with their valid.

When two requests meet
======================

The table gives the outcome wherever two requests can meet on one row, context, register or
port. Where it says that the order is free, the testbench must accept either order.

.. list-table:: Meetings
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Two updates of one half-row by consecutive beats or packets, at any distance
     - The later update adds to the earlier sum, in arrival order. At a distance of two cycles
       the later beat is held for one cycle. No update is lost.
   * - Packet for a QUEUED or DRAINING context, including one right behind the completing packet
     - Waits until the context is IDLE, then goes on as the first packet of the next reduction.
   * - Packet whose rows overlap a QUEUED or DRAINING context
     - Waits until that context is IDLE.
   * - Header that breaks a rule, for any context or rows
     - Never waits. Payload dropped, counted once.
   * - Two OPEN contexts with overlapping rows
     - Both add in arrival order. The first to complete sends and clears the shared rows, and the
       other continues from zero there.
   * - Failed packet and the next beat
     - The next beat, a header, is held in the input register until the restore is done. Its
       packet then sees the restored buffer.
   * - Failed packet and an active drain
     - The drain pauses during the restore and then continues. Its rows and the restored rows are
       disjoint, so its output is unchanged.
   * - Two contexts complete in turn while a drain runs
     - Both queue and drain in completion order after the running drain.
   * - Completion and the drain of the completed rows
     - The drain waits 8 cycles after taking the context, so the sums it sends contain every good
       contribution.
   * - Window read and a receive write, drain clear or restore of the same row
     - The window returns the row as in the buffer at the cycle it is read. The order is free.
   * - Window read during the initialisation sweep
     - Waits until the sweep ends.
   * - Register write and a hardware update of the same register in one cycle
     - The write wins, and the update is lost.
   * - CTX_TARGET write and a verdict of that context in one cycle
     - The verdict uses the value from before the write.
   * - CTX_TARGET write and a header check of that context
     - The header check uses the value at its cycle. The order with the register port is free.
   * - CTX_TARGET lowered to the contributions or below while OPEN
     - The context completes at its next good packet, not at the write.
   * - CTX_TARGET set to 0 while OPEN
     - Every packet whose header is accepted after the write breaks the target rule, and the
       context stays OPEN until a non-zero target is written or a core reset. A packet whose
       header was accepted before the write completes the context at its good verdict.
   * - CTX_TARGET written while QUEUED or DRAINING
     - No effect on that drain. The value applies to the next reduction.
   * - Register read of a counter or status that is changing
     - Returns the value at the cycle the access is performed. The order is free.
   * - Drain with ``tx_tready`` low
     - The beat stays on the port and the drain stops. The context stays DRAINING, and packets
       waiting for it wait longer. Other traffic goes on.
   * - Two register accesses
     - Taken one at a time, in the order of the host.
   * - Core reset and a register access
     - Completed before it or performed after it, acknowledged once (see `Resets`_).
   * - cfg reset and a register access
     - An access still pending when the reset takes hold is never acknowledged, and performed once
       or not at all (see `Resets`_).
   * - Core reset and a receive beat or transmit beat
     - No transfer from the reset taking hold until the sweep ends (receive) or the next drain
       (transmit). Earlier beats of the cut packet or drain are lost.
   * - Core reset and cfg traffic, cfg reset and core traffic
     - Each reset leaves the other domain's traffic alone.
