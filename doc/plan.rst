================
inr_slice plan
================

The inr_slice is the receive-side in-network reduction slice of a 400G NIC, and the NIC has four
of them. It adds FP32 or BF16 vectors from a 128-bit receive stream into an accumulation buffer of
256 rows of eight FP32 sums, rolls back any packet that fails its CRC or breaks a rule, and sends
each finished reduction, rounded back to its packet format, on a 128-bit transmit stream. The
block is hardened flat in ASAP7 at 850 MHz, with ten SRAM macros, and is sized for about 50,000
placed cells. What is seen at the ports and registers is specified in the inr_slice interface,
and this plan gives the structure, the floorplan and the clocking behind it.

Design in brief
===============

A beat enters a boundary register at the west edge, is decoded into a row and a half-row, and
reads its old value from the accumulation buffer. Eight FP32 lanes add the new elements to the old
ones in three pipeline stages, and the sum is written back at most 8 cycles after the beat was
accepted. Because a sum takes three cycles, an update that follows another of the same half-row
within six cycles takes the earlier sum by forwarding instead of from the buffer. Before each
update, the old half-row is copied into an undo log, and a failed packet is undone from it. A
context table of 16 entries counts good packets per reduction and queues finished ones for the
drain, which reads, rounds, sends and clears their rows through the buffer ports that receive
leaves free. Software reaches the registers through a request and acknowledge bridge from
``cfg_clk``.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Content
   * - rx_ingress
     - boundary register e0, ``rx_tready``, packet tracking and verdict, beat to row mapping, e1
       and e2 beat registers
   * - context_table
     - 16 contexts in flops, header checks on the bus (17 range compares), drain queue
   * - hazard_ctrl
     - row tags of e1 to e6, row compare against older updates and the history tags, forward
       select
   * - acc_buffer
     - 8 two-port macros in 2 banks, port arbitration per half-bank, e2 read registers, window
       reads, initialisation sweep
   * - lane_pair (x LANES/2)
     - two lanes with their share of the forward mux, history registers, BF16 widening and the
       -0.0 of lanes not kept, load enable and forward select registered at e2
   * - fp32_lane
     - FP32 adder in 3 stages with its operand and write registers, flush to zero, round to
       nearest even, canonical NaN
   * - undo_log
     - 2 single-port macros, log write, restore sequencer
   * - drain
     - drain sequencer, pair reads, FP32 to BF16 rounding, 4-beat clear window, header build
   * - tx_egress
     - output register and 3-entry skid buffer, four slots that the drain reserves
   * - reg_bridge
     - ``cfg_clk`` side of the register port, four-phase handshake
   * - reg_file
     - request synchronizer, registers, buffer window, acknowledge and read data registers

The buffer macros, the undo macros, the clock gates and the synchronizers sit behind wrappers
(``acc_macro``, ``undo_macro``, ``clock_gate``, ``sync_2ff``). The project writes the macros'
behavioural models, because the kit's have other ports or none.

Buffer organisation
===================

The accumulation buffer has two banks selected by row[0], and each bank has four
``fakeregfile_128x64`` macros addressed by row[7:1]. Macro k of a bank holds elements 2k (bits
31 to 0) and 2k+1 (bits 63 to 32), so half-row h lies in macros 2h and 2h+1. Each macro has its
own read port and write port. Its bit write mask is tied to all ones, and a write of one half-row
enables only the two macros that hold it. Lane e adds element e, so lane pair k works on macro k of
both banks. We call the two macros of one half-row in one bank a half-bank.

The undo log has two ``fakeram_256x128`` macros. Undo macro h holds half-row h of every row at
word = row, with element 4h+i in bits [32i+31:32i].

Pipeline
========

The core pipeline is counted from the edge that accepts a beat (e0).

.. list-table:: Receive pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - e0
     - beat in the boundary register, where it can be held (see below)
   * - e1
     - row address and read enables sampled by the bank macros, beat data and row tags registered
   * - e2
     - read data registered (macro clock-to-output 218 ps, 240 ps derated), row compare
       registered next to the lanes, which drives the 256-bit forward select
   * - e3
     - bank mux and forward mux load the lanes' operand registers
   * - e4, e5
     - adder stages 1 and 2, and at e4 the old half-rows written from the operand registers into
       the undo macros
   * - e6
     - adder stage 3, the sum loaded into the write register and fed back through the forward mux
   * - e7
     - write address, data and enables sampled by the macro

The pipeline from e1 on never stalls. The only place where an accepted beat can wait is the
boundary register e0, and only two beats are ever held there: a first payload beat, for one cycle,
when it would follow an update of the same half-row at distance 2 (see below), and the header
after a failed packet, until the restore is done. A packet that waits for a drain is refused
before its first payload beat, which stays on the bus (see `Contexts and registers`_). A held beat
has not yet read the buffer, so it reads when it moves on and no read is ever repeated. A payload
beat is therefore written 7 edges after it leaves e0, and at most 8 after its acceptance.

``rx_tready`` is a flop, decided one beat ahead. At the acceptance of a header the checks of that
header on the bus go into it, at the acceptance of a first payload beat the distance-2 check of the
header in e0 against the beat in e1, and otherwise the packet state and the restore and sweep.

In a half-row that a beat touches, every lane loads its old value, and a lane whose element is not
kept adds -0.0, which returns the old value bit for bit. Forwarding and the undo log then always
see whole half-rows. The lanes of the half-row that an FP32 beat does not touch keep their
operands, so their adders do not toggle.

Row compare and forwarding
--------------------------

A packet touches each half-row once, and a header separates two packets, so two updates of one
half-row enter the pipeline at least two edges apart. We call that distance d, counted between the
edges at which the two beats leave e0. For beats that are not held it equals the distance between
their accept edges. A held beat enters later, so a packet right behind a held one can again be at
d = 2 and is held too. For example, one-row BF16 packets on one row back to back give one update
of that row every three cycles (header, payload, hold). An update at e3 must see every older update
of its half-row, wherever that sum then is.

.. list-table:: Operand source by distance
   :header-rows: 1
   :widths: 12 43 45

   * - d
     - Older update's sum at the later beat's e3
     - Source
   * - 2
     - not yet computed
     - later beat held one cycle in e0, so d becomes 3
   * - 3
     - leaving adder stage 3
     - stage 3 output, before the write register
   * - 4
     - in the write register
     - write register
   * - 5
     - written one edge ago, after the later beat's read
     - history register 1
   * - 6
     - written on the edge of the later beat's read, which returns old data
     - history register 2, or 1 when that half-row's lanes wrote no other sum in between
   * - 7 and more
     - in the macro before the later beat's read
     - macro read data

The row compare runs between e1 and e2. It compares the beat's row and half-rows with the row
tags of the older updates at distances 3 to 6, picks the youngest match for each half-row, and the
lane pairs register the one-hot select at e2. Each select bit then drives 128 mux bits, so the
compare and select drive 256 bits in one cycle as the architecture fixes.

The history registers are positional. Each lane pair keeps the last two sums that it wrote, but a
sum is forwarded from them only to a beat at d = 5 or 6, on the two edges after its write, and
never later. From then on the macro holds it, so a drain's clear or a restore that writes the row
later can never be overtaken by a stale forward, and the history needs no clearing. The pipeline
model found the fault of the other choice: history registers that keep the last two write
operations, whatever their age, forward the sum from before a clear to the next packet on the
drained row, and clearing them at a restore does not help there.

The distance-2 case arises only between the last payload beat of one packet and the first payload
beat of the next, and the pipeline model checks that no other beat meets it. ``rx_tready`` for the
cycle after that first payload beat is decided from the header in e0 and the half-rows of the beat
at e1, so the hold costs one cycle per such packet pair and the lanes never see a stall.

Bank port arbitration
=====================

Ports are arbitrated per half-bank, read and write ports separately, with receive first on both.
The sweep and the restore run only when receive is idle.

.. list-table:: Port users, highest priority first
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Users
   * - half-bank read port
     - receive (e1), the drain's next beat and the beat after it, buffer window read
   * - half-bank write port
     - initialisation sweep (alone, all eight macros), receive (e7) or restore (never in one
       cycle), the drain's next clear and the one after it (not during a restore or the sweep)
   * - undo macros
     - log write at e4 during receive, restore read (never in one cycle)

Under FP32 traffic every beat uses the read port of one half-bank and, six edges later, its write
port, so three of the four half-banks are free in every cycle. Over any long stretch each
half-bank's read port is free in at least two thirds of the cycles, the worst case being FP32
packets of one row, all on rows of one bank (header, half 0, half 1). The drain reads an FP32 row
as two reads, one in each half-bank of the row's bank, and the rows alternate banks, so at one
transmit beat per cycle it needs each half-bank in a quarter of the cycles. The clears need the
write ports at the same rate. A BF16 beat takes both half-banks of one bank, and the other bank is
free.

The rates alone do not bound the drain, because it reads in row order, and receive traffic in
step with that order can keep taking the half-bank that the drain needs next. So in each cycle the
drain reads its next beat if receive leaves that half-bank's read port free, and the beat after it
as well if that beat's port is also free. Two consecutive drain beats never share a port. In FP32
they are the two halves of one row, or half 1 of row r and half 0 of row r + 1, which lies in the
other bank, and in BF16 they are two rows in different banks. Receive stays first on every port,
then the drain, then the window.

The bound holds because of the way FP32 traffic reads. Receive reads at most one half-bank per
cycle and never the same half in two consecutive cycles, because a packet's beats alternate
halves, it ends on half 1, and the next packet starts on half 0 after its header. If receive blocks
the drain's next beat in one cycle, that beat is therefore read in the next. The four transmit
slots cover the two cycles from a read to the output register plus one pair, and the clears get
the same guarantee on the write ports (see `Drain and clear`_). An exhaustive search over receive
read and write patterns with this property, which is not among the project's checks, gave a worst
case of 2n + 1 cycles for a drain of n FP32 rows, and n + 1 for a drain of n BF16 rows under BF16
traffic. The testbench (test=backpressure) measures 64 to 65 cycles from the header to the
``tx_tlast`` beat for four drains of 32 FP32 rows, one under 16-row FP32 packets and three under
one-row FP32 packets on rows of bank 0, of bank 1 and of both banks in turn, against the
interface's bound of 2n + 16 = 80. With one read per cycle, the case of both banks in turn took
93 cycles.

Window reads take what receive and drain leave and have no bound under traffic. They can be
granted during a restore, which reads no bank. After each completion the core waits for
``window_req`` to fall before it grants another read, so one access never gets two completions.

Drain and clear
===============

The drain pops the queue in completion order when it is idle and no restore runs, so the next
drain pops only when the previous context is IDLE, after its last clear. It then waits 8 cycles.
The completing packet's verdict is taken on the edge at which its last beat leaves e0, and that
beat's write is sampled 6 edges later. The pop comes at least one edge after the verdict and the
first row read at least 10 edges after the pop, so every write of that packet is in the macros
before the drain reads. The pipeline model, which pops, waits and reads as the RTL does, passes
with a wait of 4 and fails with 3, where the read meets the last write on one edge. The wait of 8
thus keeps four cycles of margin.

After the wait the drain sends the header beat and then reads the beats in order, an FP32 row as
two beats (half 0, then half 1) and a BF16 row as one, up to two a cycle as described under `Bank
port arbitration`_. tx_egress has four slots, its output register and a 3-entry skid buffer. The
drain reserves a slot with the header and with each beat it reads, and it reads a pair only when
two slots are free. The macro output, rounded for BF16, goes straight into the reserved slots on
the next edge without a register of the drain's own, and a pair arrives in one push. The
transmit outputs come straight from flops, and ``tx_tready`` drives only the output register's
load, the skid head and count, ``tx_tvalid`` and the slot count.

The clears follow the reads in the same order through a position counter of their own. The beats
read and not yet cleared form a window of at most four beats. In each cycle the oldest of them is
cleared if receive leaves its half-bank's write port free, and the next one too if that port is
also free. The drain reads no beat while the window is full, and a pair only while the window
holds two beats or fewer. The context becomes IDLE on the edge at which its last clear is
written, which can come before its ``tx_tlast`` beat is taken, or at most 2 cycles after it when
no restore runs in between. A restore pauses the pop, the
header, the reads and the clears.

Undo log and restore
====================

Every payload beat of a packet with a well-formed header writes the old values of the half-rows it
touches into the undo macros at word = row (both macros for BF16, macro h for FP32). The write is
made at e4, one edge after the operands load, from the lanes' operand registers, so the forward
loop at e3 does not drive the undo macros. rx_ingress counts the written beats of each packet from
its header on, and a packet covers its half-rows in order, so the count at the verdict fixes
exactly which half-rows were logged. On a failed verdict the input is held, the drain pauses, and
the restore waits until e1 to e6 are empty, so that the failed packet's last write has been
sampled by the macros. It then reads the undo macros one row per cycle and writes the bank on the
next edge, enabling only the macros of the logged halves of that row. A restore of a packet
covering n rows therefore takes about n + 10 cycles from the failed packet's last beat. The undo
log is read only by a restore, and only at entries that the same packet wrote, so it needs no
initialisation.

Contexts and registers
======================

The context states, the rules for waiting and the register map are specified in the inr_slice
interface. A header is checked on the bus in the cycle it is accepted, against the context table
as that cycle's edge leaves it. The verdict of the packet before is taken when its ``rx_tlast``
beat leaves e0, which can be the same edge, so the check counts that verdict: a good last beat
that completes its context counts as QUEUED with its context and range, and one that opens a
context is checked for a mismatch. A drain whose last clear is written on that edge no longer
blocks. The wait takes 17 range compares (the 16 contexts and the completing verdict), written as
carry trees. Their result goes straight into the ``rx_tready`` flop and is kept with the header in
e0 as a mask of the contexts that blocked it. From then on the packet watches only those
contexts. That is enough because no verdict can come between a header and its first payload beat,
so no other context can become busy meanwhile. The pipeline model checks this with an assertion
that the kept mask and a check of the whole table agree on every edge.

The pipeline model found both halves of this rule. A first payload beat that is accepted and then
held in e0 while its packet waits for a drain breaks the 8-cycle bound, and a check that misses
the context completing on the header's edge accepts a beat that must wait.

The counters take their event pulses one cycle after the verdict. The drain queue is a 16-entry
FIFO of context numbers.

The register bridge is the only data crossing. The ``cfg_clk`` side registers the request fields
and raises ``bridge_req``. The core synchronizes ``bridge_req`` in a ``sync_2ff``, performs the
access in one cycle, loads its read data register, and raises ``core_ack``. The ``cfg_clk`` side
synchronizes ``core_ack``, captures the read data, pulses ``reg_ack`` and drops ``bridge_req``,
and takes the next request only after ``core_ack`` has fallen. The address, data and write enable
are stable while ``bridge_req`` is high, and the read data while ``core_ack`` is high. Their paths
are bounded to one period of the receiving clock, less than the two synchronizer stages that
qualify them. A pending access that has not been performed (a window read during the sweep or
under traffic) is cancelled when the synchronized request falls.

Resets
======

Each reset pin enters a ``sync_2ff`` in its own domain, whose output is the synchronous reset of
every flop in that domain that needs one. While a domain's synchronized reset is active, it also
opens the clock gates in that domain, so that gated flops receive the reset. The one exception,
the register port's data registers, is given under `Clock gating`_. A reset takes hold
two or three edges after the pin falls, depending on where the pin changes in the cycle, plus the
edge that applies it.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Why
   * - ``core_rst_n``
     - 40 ns
     - Take hold within 4 core cycles (4.7 ns) and give one gated edge. Then let an access that
       the core acknowledged as the reset took hold finish on the ``cfg_clk`` side, so that the
       core does not perform it again after the reset. The reset clears ``core_ack``, so the
       bridge may see that acknowledge for a single ``cfg_clk`` cycle. That is enough, because
       the bridge captures the data and drops the request on it, and it takes no request in the
       ``reg_ack`` cycle, in which the host may still present the finished access. The
       acknowledge needs 2 ``cfg_clk`` edges to pass the synchronizer and one more to capture the
       data and drop the request (15 ns), and the fall of the request needs 3 core cycles
       (3.5 ns) to reach the core. That is about 23 ns. 40 ns, or 8 ``cfg_clk`` cycles, leaves
       more than one ``cfg_clk`` cycle of margin for each of the two pin edges being sampled
       late. If the reset clears ``core_ack`` before the synchronizer samples it, the request
       stays high and the core performs the access again after the reset, which gives one
       acknowledge with data from after the reset.
   * - ``cfg_rst_n``
     - 20 ns
     - Take hold within 3 ``cfg_clk`` edges and keep ``bridge_req`` low for at least one more
       ``cfg_clk`` cycle (5 ns), which the core sees within 3 core cycles (3.5 ns) and which
       cancels a pending access. One gated edge is included. 20 ns is 4 ``cfg_clk`` cycles.

Both minimum lengths assume both clocks running. After a core reset, the sweep writes zero into
every row of both banks at once (128 cycles, all eight macros enabled) with ``rx_tready`` low.

Clock gating
============

At least 90% of flops sit behind clock gates, which the RTL instantiates through ``clock_gate``, a
wrapper around the kit's ``ICGx1_ASAP7_75t_R``. Gating is in two levels. The first level has one
gate per lane pair and per unit, and the second has gates per register group (an operand half-row,
an adder stage of a half-row, a context entry, a counter). Every gate's test enable is ``scan_en``,
and its enable is its function enable OR the domain's synchronized reset, with the exceptions
below. The flops left ungated are the synchronizers, ``rx_tready`` and a few control flops that
change in most cycles. In idle, only the clock up to the gates, the control and the synchronizers
toggle. Operand isolation follows from the lane rule above, because lanes of an untouched half-row
do not load.

The register port's command, decode and read data registers on the core side have no reset, and
their gates open only when an access starts, is decoded and is performed, never for a reset. The
read data register must keep its value through a core reset, because the bridge may still be
capturing it (case S4 of the inr_slice design review), so a read that completes across a core reset
returns the data from before it. The command registers sample the bridge's fields only while the
synchronized request qualifies them. On the ``cfg_clk`` side the bridge's request field registers
and ``reg_rdata`` are loaded the same way, without reset.

The macros' clock pins are gated inside their wrappers. ``acc_macro`` has one gate on ``rclk`` and
one on ``wclk``, and ``undo_macro`` has one on ``clk``, enabled by its chip enable. The register
file's gates open on a request for their port rather than on its enable, because the enables come
out of the port arbitration too late for a gate that stands ahead of the macro. The read gate takes
the receive read and the drain's and the window's requests for that half-bank, and the write gate
takes the sweep, restore and receive writes and the clear requests. A request is implied by its
grant, and assertions in ``acc_buffer`` check that each gate is open whenever its port is used. A
macro acts only on an edge at which its own enable is high, so the gates remove only edges that it
ignores, and a macro with no request sees no edge at all. These gates have no reset term, because a
macro holds no state that a reset must reach. In scan shift ``scan_en`` opens them like every other
gate, so the macros then see every edge.

Power at three loads
--------------------

``make power`` measures the standard cells at TT with the extracted parasitics, over the
measured window of three bench workloads, and splits them by unit. The macros' figures come from
their typical-only Liberty and are estimates.

.. list-table:: Standard-cell power on the signed-off database of run r12
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Load
     - Standard cells
     - Share of full load
     - Further seeds
     - Macros (estimate)
   * - full, BF16 on every cycle
     - 16.733 mW
     - 100%
     -
     - 42.620 mW
   * - partial, FP32 on half the cycles
     - 7.447 mW
     - 44.5%
     - 44.5%, 44.5%
     - 42.539 mW
   * - idle, clocks running
     - 0.972 mW
     - 5.8%
     - 5.8%, 5.8%
     - 42.462 mW

The lanes scale with their beats (34% of full load at partial, where each half-row gets a beat
every fourth cycle), and the clock gates follow them. What stays at every load is the clock
distribution above the gates, about 0.83 mW on r08's database (run r09), of which the tree
builder's delay buffers take 0.463 mW, and the macros' clock pins, which r12's RTL does not gate. These set the partial share, so they
are where it comes down. A gate on the drain's read data cut full load by 0.17 mW and left
partial load as it was, which raised the share to 45.1% (run r11), and it was taken out.

Scan
====

Scan is full. After synthesis the project's own script swaps every flop for the kit's SDFH scan
flop and stitches eight chains on ``core_clk`` and one on ``cfg_clk`` by location, with the
``core_clk`` chains balanced to within one flop. In the RTL ``scan_in`` is unused and
``scan_out`` is tied low, and the script connects them. In shift mode both clocks run at 10 ns
with ``scan_en`` high, which also opens every clock gate. No chain ends on a synchronizer's first
stage. The last flop of a chain drives a ``scan_out`` pin over a long wire, and on a first stage,
which can go metastable in functional mode, that load would lengthen the settling time and carry
an unsettled value out of the block.

Protocol models
===============

The block's main job is ordered read-modify-write of the buffer with roll-back, so two small Murphi
models check it at the smallest size at which requests collide. ``make model`` runs them with
Debian's rumur outside CI, compiling the generated C with -O2 -mcx16 and leaving idle fields
undefined so that equal states merge. A run past five minutes fails, and so does a cover that is
never hit. Both models pass.

.. list-table:: Murphi models
   :header-rows: 1
   :widths: 14 36 14 36

   * - Model
     - Scope
     - States
     - Checks
   * - ``protocol.m``
     - packets, contexts, drain queue, drain and restore as messages, with two contexts, three
       rows and three packets
     - 7,185,928
     - every drained row and restored half-row, completion order, no beat into a completed
       context, opening only at a good verdict, deadlock and progress
   * - ``pipeline.m``
     - e0 to e7 cycle by cycle with the row compare, history registers, undo log, restore and the
       drain's pair reads, clear window and transmit slots, with two contexts, three rows in two
       banks and four packets
     - 800,561
     - every operand, sum, restored half-row and drained row, the 8-cycle bound, the refusal of
       a waiting packet's first payload beat, bank port conflicts, deadlock and progress

On one thread the protocol model takes 134 s and the pipeline model 105 s. The protocol model was
cut from four packets to three, because four took 386 s on four threads. Among what the models
leave out are cycle timing, resets, register writes and window reads in the protocol model, and
header rule breaks, long packets, transmit back-pressure (``tx_tready`` stays high), window reads
and resets in the pipeline model. The model notes (Murphi models, sections
Protocol model and Pipeline model) list every omission and the planted faults whose
counterexamples are kept with the test cases. The testbench does not replay those traces, and
the design review names the bench runs that cover the faults the models found.

The models settled three points of this plan: the wait for a drain decided from the header on the
bus with the completing verdict counted (`Contexts and registers`_), positional history registers
(`Row compare and forwarding`_) and the margin of the drain's wait (`Drain and clear`_).

Timing budgets
==============

The budgets are for the slow corner (SS, 0.63 V, 100 C) in functional mode. A ``core_clk`` cycle
is 1.176 ns, less 35 ps of setup uncertainty. Sign-off applies a 5% OCV derate to cells and nets,
and 10% to the macros, whose Liberty is typical only. We take 15 ps for the OCV on the clock tree
below the last common buffer (about 150 ps of tree), to be replaced by the figure from the first
clock tree.

The built tree is deeper than that. On release 1.1 (run r19) the flops' mean arrival at SS is
513.6 ps, and an input delay's reference pin shares no common path with the capturing register,
so the derates on both sides cost the ``rx_`` inputs about 55 ps instead of 15. The receive header
check, about 17 gates from ``rx_tdata`` to ``drain_wait``, therefore signs off at +6.5 ps, and the
tree stage and the ECO rounds place its registers about 30 ps after the mean to keep it positive.

The flop figures come from the kit's Liberty at SS
(``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and the LVT one), read at a 40 ps clock and data slew
and a 2.88 fF load. After scan insertion every flop is an SDFH, so its figures are used. The
macro figures come from the macro's own Liberty (218 ps clock to output, 50 ps setup and hold),
which has a typical view only, so every budget that includes a macro is an estimate.

.. list-table:: Cell figures at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Clock to Q
     - Setup
     - Hold
   * - SDFHx1 RVT
     - 106 ps
     - 33 ps
     - 5 ps
   * - SDFHx1 LVT
     - 78 ps
     - 25 ps
     -
   * - DFFHQNx1 RVT (before scan)
     - 103 ps
     - 17 ps
     - 22 ps
   * - fakeregfile_128x64, derated 10%
     - 240 ps
     - 55 ps
     - 55 ps
   * - BUFx2 RVT, one stage
     - 52 ps
     -
     -

With RVT flops, a path between two flops keeps (1176 - 35 - 15 - 33) / 1.05 - 106 = 935 ps for
logic and wire, about 18 buffer stages. A path into a macro input keeps 914 ps, and a path from a
macro output into a flop keeps (1176 - 35 - 15 - 33 - 240) / 1.05 = 812 ps.

.. list-table:: Core stage budgets at SS
   :header-rows: 1
   :widths: 22 40 18 20

   * - Stage
     - Path
     - Logic and wire
     - Main content
   * - e0 to e1
     - boundary register to macro read address and e1 data
     - 914 ps
     - row counter, bank select, BF16 widening, flush
   * - e1 to e2
     - macro read data to e2 register
     - 812 ps
     - 256-bit wire from the macro rows
   * - e1 to e2
     - row compare to select register
     - 935 ps
     - four 9-bit compares, youngest match
   * - e2 to e3
     - select and read data to operand registers
     - 935 ps
     - select tree for 256 bits (4 stages, about 210 ps), bank and 5-way forward mux, wire
   * - e3 to e4, e4 to e5
     - adder stages 1 and 2
     - 935 ps each
     - align, add
   * - e5 to e6, and to e3 of a later beat
     - adder stage 3 into the write register, and through the forward mux at d = 3
     - 935 ps
     - normalize and round in about 735 ps, leaving about 200 ps for the forward mux and its
       wire
   * - e6 to e7
     - write register to macro write pins
     - 914 ps
     - wire to the macro rows
   * - e3 to undo
     - operand registers to undo macro inputs
     - 914 ps
     - 256-bit wire to the east centre
   * - drain read
     - macro read data to transmit skid and output registers
     - 812 ps
     - BF16 rounding, beat select

The port budgets count from the mean clock arrival at the port registers, and every data port is
registered at the boundary.

.. list-table:: Port budgets at SS
   :header-rows: 1
   :widths: 20 16 20 44

   * - Ports
     - Budget
     - Left inside
     - Derivation
   * - ``rx_`` inputs
     - 470 ps
     - 593 ps
     - (1141 - 470 - 15 - 33) / 1.05, pin to e0 register or ``rx_tready`` flop
   * - ``rx_tready``
     - 470 ps
     - 519 ps
     - (1141 - 470 - 15) / 1.05 - 106, flop to pin
   * - ``tx_tready``
     - 590 ps
     - 479 ps
     - (1141 - 590 - 15 - 33) / 1.05, pin to flop
   * - ``tx_`` outputs
     - 590 ps
     - 404 ps
     - (1141 - 590 - 15) / 1.05 - 106, flop to pin
   * - ``reg_`` inputs
     - 2.25 ns
     - 2.54 ns
     - (4965 - 2250 - 15 - 33) / 1.05 on ``cfg_clk``
   * - ``reg_`` outputs
     - 2.25 ns
     - 2.47 ns
     - (4965 - 2250 - 15) / 1.05 - 106 on ``cfg_clk``

Every receive input bit goes straight into an e0 flop, and apart from the few gates of the accept
there is one logic path from the receive inputs: the header check, from the header fields of
``rx_tdata`` through the target, mismatch and 17 range compares into the ``rx_tready`` flop. It is
estimated at about 16 cell levels at SS and must fit in the 593 ps, which is why the compares are
built as carry trees rather than adders. The receive registers abut the west edge and the transmit
registers the east edge, so their wires are short, and the margin goes to buffering and to the
port skew window at sign-off. The register
port's wires run along the south edge with large margin.

Hold is checked at FF. The macros' hold of 50 ps, 55 ps derated, plus 8 ps of uncertainty is
larger than the 51 ps clock-to-Q of an SDFHx1 at FF less its derate (about 48 ps), and the macro
clock pins can arrive later than the launching flops. Each HB1xp67 hold buffer adds about 23 ps at
FF, so the review's estimate of about five buffers per macro input covers a lateness of about
100 ps. The first placement with hold repair measures it.

Floorplan
=========

Outline
-------

The macro area comes from the LEF sizes, 8.36 x 33.6 um for ``fakeregfile_128x64`` and
16.72 x 84.0 um for ``fakeram_256x128``, so it is 8 x 280.9 + 2 x 1404.5 = 5,056 um2. The
standard-cell area is an estimate of about 6,500 um2, which the measured figure of the first
synthesis replaces. At 52% utilization of cells and macros the core is
(5,056 + 6,500) / 0.52 = 22,200 um2, which at 1.6:1 is 189 x 118 um. The outline is fixed at RTL
freeze.

The RTL is frozen from commit a345707. With its synthesized cell area of 5,092 um2 (scan flops
included) and the macros' 5,056 um2, 52% utilization at 1.6:1 gave the outline below, which
flow/floorplan.tcl now sets as constants. It stays fixed, and a later RTL change needs a reason
from a report, a review or a failing test, written in its commit.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Width x height
     - Area
   * - die
     - 181.440 x 114.480 um
     - 20,771.3 um2
   * - core (2.16 um margin)
     - 177.120 x 110.160 um (1.608:1)
     - 19,511.5 um2

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Measured
   * - synthesized cells
     - about 43,000
     - 39,212 (run r06, frozen RTL)
   * - placed cells after hold repair
     - about 50,000
     - 41,827 with taps after routing (run r06)
   * - LANES
     - 8
     - 8 (run r01)
   * - standard-cell area
     - 6,500 um2 (estimate)
     - 5,092.4 um2 synthesized with scan flops, 5,614.3 um2 routed (run r06)
   * - core outline at 52% and 1.6:1
     - 189 x 118 um (estimate)
     - 177.120 x 110.160 um, frozen (run r06)

The estimate of the standard-cell area was about a quarter high, so the outline is smaller than
planned.

Macro placement
---------------

The data flows from west to east. rx_ingress, hazard_ctrl and the context table sit at the west
edge, centred on the middle of the height, so that the lane enables reach the north and south
halves equally. Lanes 0 to 3 take the north half and lanes 4 to 7 the south half.

All macro pins are on M4 at one vertical edge (the west edge in N orientation), so macros are
placed in N or FN only. The two buffer macros of lane pair k (bank 0 and bank 1) stand side by
side, the west one in FN and the east one in N, so that their pin edges face one shared channel.
Pairs 0 and 1 stand along the north edge and pairs 2 and 3 along the south edge, and neighbouring
pairs stand back to back, where no pins face. The lane pair's adders sit between its macros and
the middle of the block. Each pair's macros carry 2 x 144 signal inputs, which need about 1,440
hold buffers (84 um2) in the channel, so a channel 10 um wide fills to about 25% with them and
leaves room for pin access. The buffer macros are flush with the north and south core edges.

.. list-table:: First-cut macro positions (lower left, um)
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Macros
     - x
     - y
     - Orientation
     - Note
   * - pair 0, bank 0 and bank 1
     - 60.0, 78.4
     - 84.4
     - FN, N
     - north edge
   * - pair 1, bank 0 and bank 1
     - 86.7, 105.1
     - 84.4
     - FN, N
     - north edge
   * - pair 2, bank 0 and bank 1
     - 60.0, 78.4
     - 0.0
     - FN, N
     - south edge
   * - pair 3, bank 0 and bank 1
     - 86.7, 105.1
     - 0.0
     - FN, N
     - south edge
   * - undo 0 and undo 1
     - 120.0, 146.7
     - 17.0
     - FN, N
     - east centre, pins facing a 10 um channel

The two undo macros stand face to face in the east centre, with a channel between them, and they
take their write data from the operand registers of all lanes. drain and tx_egress sit between
them and the east edge, so the transmit registers abut that edge. reg_bridge and reg_file sit in
the south-west near the register pins. Macros get halos for pin access, and the channels are kept
free of other standard cells where these would crowd the macro pins. The floorplan script finds
the macros by query and places them from these figures, scaled to the measured outline, and the
positions change when the first placement shows where the wires go.

Pins
----

Receive pins are on the west edge, transmit pins on the east edge, and the register port, clocks,
resets and scan pins on the south edge. The west and east pins are on M4 and the south pins on
M5, and no pin uses M7.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - west
     - ``rx_tvalid`` 1, ``rx_tready`` 1, ``rx_tdata`` 128, ``rx_tkeep`` 16, ``rx_tlast`` 1,
       ``rx_crc_err`` 1
     - 148
   * - east
     - ``tx_tvalid`` 1, ``tx_tready`` 1, ``tx_tdata`` 128, ``tx_tlast`` 1
     - 131
   * - south
     - ``reg_req`` 1, ``reg_we`` 1, ``reg_addr`` 12, ``reg_wdata`` 32, ``reg_ack`` 1,
       ``reg_rdata`` 32, ``core_clk`` 1, ``cfg_clk`` 1, ``core_rst_n`` 1, ``cfg_rst_n`` 1,
       ``scan_en`` 1, ``scan_in`` 9, ``scan_out`` 9
     - 102

The clock pins sit near the middle of the south edge, and the register port pins in its western
part next to reg_bridge.

Power grid and layers
---------------------

Routing uses M1 to M7. One M7 track in three across the whole block is a host-bus track and
carries no metal of the block, neither in the grid nor in routing. M7 runs vertically at a pitch
of 64 nm, so the two free tracks of each group of three lie 64 nm apart and any wire wider than the
minimum 0.032 um would cover a reserved track. The grid keeps the kit's M1 and M2 rails and its M5
and M6 straps (0.12 um and 0.288 um wide at a pitch of 5.4 um), and ties the macros' M4 supply
pins, which cross each macro every 0.768 um, from M5 straps over the macro. Over the buffer
macros the M5 pitch is chosen so that at least two straps of each supply cross every macro. The M7
straps are the block's supply pins. They are single-track 0.032 um wires, a VDD strap and a VSS
strap on the two free tracks of one group, and the pairs repeat at the M6 pitch to start with.

Static IR drop must stay within 2% per rail, 12.6 mV at 0.63 V. The macros draw 8 x 1.4 +
2 x 1.1 = 13.4 mW, about 21 mA. The standard-cell current and the drop are measured at the first
grid, and the M7 pair pitch is set from that run.

Clock nets are routed on M5 and M6. In the kit's RC table their resistance is 19 and 12 ohm per
micron, against 20 on M4 and 36 on M3, and M7, the only other low one at 13, loses a third of its
tracks to the host bus. Each clock has one tree from its south-edge pin. The macros' clock pins are
on the register tree of ``core_clk`` rather than a tree of their own, the clock gates are placed
next to their registers, and the port registers are held within the sign-off port skew window of
the mean arrival.

The tree builder balances the subtrees behind one gate level against those behind two with
chains of BUFx12, on its own delay estimate, which overshot by up to 90 ps at the slow corner and
took 0.46 mW at every load (run r09). The tree stage takes those chains out and balances each gate
level bottom-up on the timer's arrivals, with HB4xp67 and BUFx2 delay cells placed behind each
gate, where they switch only while the gate is open. A delay cell behind a gate clocks the gate
early by its own delay, and the gate's enable loses that time. After the tree stage's repair, the
first cells behind a gate whose enable has under 10 ps of setup slack therefore move ahead of its
clock input, one at a time, until it has 10 ps, and the flops below keep their arrival. On run
r14 six cells moved, on the context queue gate and four context gates. The ungated registers of
the header check are set 30 ps after the other registers, which gives ``rx_tready`` its setup at
the input ports. The tree stage balances on placement parasitics, and on r14 routing moved the
subtrees on two long leaves up to 80 ps apart. Two changes follow from that run. Each macro's
clock buffer stands at the driver of its nearest ungated tree net, with its delay chain there,
so no leaf reaches out to the macros. And the routing stage balances the levels and the macros
again on its own global routes, which detailed routing follows, routing each round's changed nets
again before it measures the next. It then moves delay cells ahead of gates whose enable is under
its 15 ps margin, as the tree stage does. A global route of the same placement in another session
put lane pair 3's flops 44 ps from where the balancing had left them, so the balancing belongs to
the session whose global routes are kept. On the trial of run r15 the extracted skew at SS after
routing was 62.8 ps.
Until commit 0847ead each balancing took as a level's goal its latest child with that child's own
delay cells, and only added cells, so chains that an earlier round or stage had left too long
stayed: every core_clk flop of r17's tree stage had at least three delay cells on its clock path
(207 ps on average), and r17's routing stage added 125 more. That latency is derated on both
sides of a port path, and OpenSTA gives no reconvergence credit between an input delay's
reference pin and the capturing register, so r17 failed sign-off on the header check by 2.0 ps.
Since 0847ead a level's goal is its latest child without its own chain, and chains that run late
lose several cells in one round. The transmit data registers' gate is set 30 ps after its sibling
subtrees: those registers take the macros' 256-bit read path, which r17 passed (+21.9 ps) only
because routing had left them 36.8 ps after the mean. On r17's placement the tree stage then gave
a mean latency of 539.7 ps at SS (r17: 581.2 ps), 192 hold buffers (r17: 319) and a skew of
50.6 ps (r17: 45.1 ps). Run r18 routed it: the reference flop's late arrival fell by 95 ps, but
the header check gained only 5.2 ps from it and still failed sign-off by 1.4 ps (r17: 2.0 ps),
with a skew of 61.1 ps at SS and 756 hold buffers (r17: 63.1 ps and 1,066).
The macros' write clocks stand 40 ps before the register mean, since their data inputs need about
50 ps of hold and have over 300 ps of setup slack, and their read clocks stand at the mean, where
the read address (about 40 ps of slack at the tree stage) and the 256-bit read path (about 130)
keep their setup. After the tree, the scan chains are stitched again leaf by leaf, so that nearly
every shift path joins two registers of one leaf buffer and needs no hold buffer.

LANES sizing
============

The requirement counts placed cells, and placement adds hold buffers on every macro input. From
the LEF pins, a ``fakeregfile_128x64`` has 7 + 1 + 7 + 1 + 64 + 64 = 144 inputs (read address,
read enable, write address, write enable, write data, write mask) and a ``fakeram_256x128`` has
8 + 1 + 1 + 128 = 138 (address, chip enable, write enable, write data), clocks not counted. The
block has 8 x 144 + 2 x 138 = 1,428 macro inputs, and at about five hold buffers each the
placement adds about 7,100 cells. LANES is therefore set from the synthesized cell count plus
7,100, choosing between 4 and 8 the value that comes nearest 50,000 placed cells, and it is checked at
the first placement with hold repair. The counts go into the table of measured figures above.
The first synthesis (run r01) counted 35,292 cells, about 42,400 placed with the hold buffers.
LANES = 8 is the larger, so it stays, the RTL builds no other value, and the block is smaller than
the target.
