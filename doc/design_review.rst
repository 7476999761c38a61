===========================
inr_slice design review
===========================

The plan was reviewed against the requirements before any design work, by reviewers who had no
part in it. They worked concrete cases through it and reported only faults that they could show
with a failing case. Each finding below was fixed in the plan, and the fix is part of the
specification (the inr_slice interface and the inr_slice plan). A second reading of the plan
found four more cases, S1 to S4, which were settled in the specification the same way.

The last column names the testbench run (by its plusargs), the Murphi model or the flow run that
covers each row. The testbench's twelve runs pass on the RTL, and the RTL assertions are checked
in every run. Both Murphi models pass (``make model``). Runs on the netlists, coverage, the
sign-off mutants and the flow runs have not been judged yet, and their entries are marked as
planned.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second update of a half-row five or six cycles after the first (back-to-back packets of
       four BF16 rows) reads the buffer before the first sum is written and after that sum has
       left the adder and the write register, so the first sum is lost.
     - high
     - Two history registers hold the last two written half-rows and join the row compare and the
       forward mux, for the two edges after each write (M3). The macro model returns old data
       when a read and a write of one word meet on one edge. Read data is registered at e2.
     - test=forwarding (every distance 2 to 8 in both formats) passes, pipeline model passes
   * - R2
     - A BF16 beat with two lanes not kept leaves those lanes holding the previous row's
       operands, and a conflicting beat then forwards that stale data into the sum and the undo
       log, so both the sum and a later restore are wrong.
     - high
     - Every lane of a touched half-row loads its old value, and a lane that is not kept adds
       -0.0, which returns the old value bit for bit. Operands are held still only in the
       half-row that an FP32 beat does not touch.
     - test=lanes_values (lanes partly kept and not kept, followed by a conflicting beat, with and
       without a CRC error) and test=crc_rollback pass
   * - R3
     - The first packet of the next reduction, right behind the packet that completed its
       context, still finds the context open and is summed into the finished rows. The drain
       sends one contribution too many and the next reduction never completes.
     - high
     - A context is complete from the good verdict of its last contribution. A packet for a
       QUEUED or DRAINING context waits at the input until the drain has cleared its last row.
     - test=contexts (next reduction right behind the completing packet while another drain holds
       the queue) passes, protocol model passes
   * - R4
     - A header with a corrupted context field opens an idle context over rows that a drain is
       sending and adds into them, and its CRC error then restores old values into rows that the
       drain has already cleared.
     - high
     - A packet whose row range overlaps the range of a QUEUED or DRAINING context also waits, by
       17 range compares on the header as it is accepted (the 16 contexts and the verdict that
       completes a context on that edge).
     - test=contexts (corrupted header over a draining context) passes, protocol model passes
   * - R5
     - Under FP32 traffic neither bank is ever wholly free, so a drain that needs a free bank
       takes about 65,000 cycles for 256 rows, and packets waiting for it cut the input to about
       73 Gb/s.
     - high
     - Read and write ports are arbitrated separately per half-bank (the two macros of one
       half-row in one bank), with receive first. The drain reads its next beat on a free read
       port, and the beat after it too when that port is free as well, and clears follow in the
       same way on the write ports (C2). This gives one FP32 row every two cycles.
     - test=backpressure passes (four drains of 32 FP32 rows under sustained FP32 traffic take 64
       to 65 cycles against the bound of 2n + 16 = 80)
   * - R6
     - An FP32 packet that ends early after half 0 of its last row is restored by whole rows, so
       half 1 of that row is overwritten with an older undo entry, or with unknown data after a
       reset.
     - high
     - The restore copies back exactly the half-rows whose undo entries the failed packet wrote,
       known from the count of its written beats, and enables only the macros of those halves.
     - test=crc_rollback (early ``rx_tlast`` in each half of a row, a CRC error on the first
       packet after reset) passes, pipeline model passes
   * - R7
     - Flops behind clock gates that stay closed during a core reset keep their power-up state.
       A context that powers up as draining holds ``rx_tready`` low for ever, and a four-state
       simulation misses it because it treats the X-to-1 gated clock as an edge.
     - high
     - The synchronized reset of a domain opens every clock gate in that domain except those of
       the register port's data registers, which have no reset, and the minimum reset length
       covers the synchronizer and one gated edge.
     - test=core_reset and test=reset_min pass. The bench on the netlists from random starts
       at sign-off is planned.
   * - R8
     - One-row BF16 packets back to back put payload beats two cycles apart on one row. The wait
       is found only by the compare at e2, so ``rx_tready`` falls one beat late, and from the
       third packet on every payload takes 9 cycles from acceptance to write.
     - high
     - ``rx_tready`` is a flop, decided one beat ahead from flops and from the header on the bus,
       and a beat that would wait more than one cycle is not accepted. The one-cycle wait itself
       is taken at the input (see `Changes after the review`_).
     - test=forwarding (back-to-back one-row packets) and test=workload pass, with the RTL
       assertions a_payload_hold_short, a_accept_to_write, a_wait_not_accepted and
       a_no_write_into_busy on in every run. Pipeline model passes.
   * - R9
     - The 1,428 macro inputs need about five hold buffers each at the fast corner, about 7,000
       cells, so a netlist of 50,000 synthesized cells places at 57,000 to 60,000.
     - medium
     - LANES is set from the synthesized count plus that estimate, and checked at the first
       placement with hold repair.
     - trial synthesis and first placement, recorded in runs/ (planned)
   * - R10
     - With one M7 track in three reserved for the host bus, only a 0.032 um wire fits between
       reserved tracks, so any wider M7 strap covers a host-bus track.
     - medium
     - M7 straps are single-track wires on the two tracks of each group of three that are not
       reserved, and the floorplan check tests every M7 shape against the reserved tracks.
     - floorplan check in CI, static IR drop at sign-off (planned)
   * - S1
     - A bit error in the first header of an idle context opens it with a wrong start row. The
       packet fails its CRC and its rows are restored, but the context stays open with the wrong
       range, so every later packet mismatches and the context never completes.
     - high
     - A context opens only at a good verdict. A failed first packet leaves it IDLE with nothing
       recorded.
     - test=contexts (corrupted first header with a CRC error, then the good packets) passes,
       protocol model passes
   * - S2
     - A one-row context completes while the drain is idle. The drain reads the row before the
       completing packet's write and sends the sum without that contribution, and its clear,
       written before the late write, leaves the old sum in the row for the next reduction.
     - high
     - The drain waits 8 cycles after taking a context from the queue, so every write of the
       completing packet is in the macros before the first read.
     - test=contexts (one-row contexts completing with the drain idle) passes, pipeline model
       passes
   * - S3
     - A window read waits in the core during the initialisation sweep, and a short cfg reset
       clears the bridge. The next request finds the core's acknowledge still low and starts. The
       core then finishes the old read and acknowledges it, so the new request returns the buffer
       word, or a write is acknowledged and never performed.
     - high
     - The core cancels a pending access that it has not yet performed when the synchronized
       request falls. The minimum cfg reset (20 ns) holds the request low long enough for the core
       to see the fall.
     - test=cfg_reset and test=reset_min (cfg reset in each cycle of a register transfer) pass
   * - S4
     - A minimum core reset of about three core cycles is shorter than one ``cfg_clk`` cycle. A
       reset right after a read is acknowledged clears the acknowledge and the data before the
       bridge has captured them, or lets the core repeat the access while the request is still
       high, so the host gets wrong data or a write is performed twice.
     - high
     - The minimum core reset is 40 ns (8 ``cfg_clk`` cycles), which outlasts acknowledge
       synchronization, data capture and the request's fall at the core. The core-side read data
       register is not reset and is loaded only when an access is performed. Row A1 covers an
       acknowledge that the reset clears.
     - test=reset_min (core reset in each cycle of a register transfer) and test=core_reset
       pass
   * - S5
     - Review of C3. With the gates in the wrappers, each macro clock pin's net is a gate output.
       The tree stage stopped at the first macro because the pin's net is not ``core_clk``, and
       without that check it would hang the pins on a new buffer net, bypass the gates and join
       the read and write clocks.
     - high
     - The tree stage finds each macro pin's gate, places it beside the pin and hangs the gate's
       clock input on the register tree. It aims the arrival at the macro pin, with the gate and
       its driver counted, and reports each pin.
     - tree stage of run r13 and of the trials after it
   * - S6
     - Review of C3. An ICGx1 that drives a 25 fF macro clock pin gives about 400 ps of rising
       slew at SS, against the 60 ps limit at clock pins and the macro's 0.227 ns maximum
       transition (Liberty interpolation, not a run).
     - high
     - Each macro gate drives its pin through a BUFx12 of its own. A BUFx4 gave 64 to 66 ps at SS
       on the final stage of run r13, and a BUFx12 28 to 30 ps on the same wires.
     - clock slew check at three corners in both modes (run r13 with BUFx4 failed at SS; not yet
       run with BUFx12 on a routed block)
   * - S7
     - Review of C3. The gate's enable setup is checked ahead of the macro pin. Gated by the
       read enable, which comes out of the port arbitration, the read gate missed setup by
       118 ps at the tree stage before repair (SS, placement parasitics). A later macro clock
       would cost hold at every macro input.
     - high
     - Each gate's enable is formed from the requests for its half-bank, a superset of the
       port's enable that is still zero in idle (C3). The write clocks stand 40 ps before the
       register mean and the read clocks at it (plan, Floorplan).
     - tree-stage timing of run r13 (worst gate enable +185.6 ps at SS before repair), assertions
       ``a_read_gate_open`` and ``a_write_gate_open`` in the testbench runs; sign-off STA not yet
       run
   * - S8
     - Review of C3. A macro gate whose enable sticks high changes nothing that the testbench
       sees, and sign-off's mutation check sets such a mutant aside, so a gate that never closes
       would pass every check.
     - medium
     - A unit bench of the wrappers counts the edges at every macro pin, none in an idle window
       of 1,999 cycles and one per access otherwise. It fails on wrappers with an enable stuck at
       1, a test enable stuck at 0 or an inverted clock. The own check ``macro_clock_idle``
       simulates the three idle cases on the routed netlist and counts the toggles at the 18 clock
       pins of the ten macros, which must all be 0. Its failure run gives it the full-load window
       and a window with one pin cut out.
     - ``make unit`` (macro bench), ``make macro-clock-idle`` (0 toggles in all three idle
       windows on r13's final stage), ``make macro-clock-idle-fault``
   * - S9
     - Review of C3. The gates stop only the nets behind them. The taps and wires to the gates
       still switch on every edge, so the standard-cell saving is well under the branch's
       0.326 mW.
     - low
     - The saving is quoted from ``make power`` on a database with the gates.
     - ``make power`` on a release 1.1 database (not yet run)

Two further cases were raised in the first review without a worked example: a core reset in the
cycle in which the bridge captures read data, and a buffer-window read during the initialisation
sweep. The first is settled by the S4 fix and the reset rules of the interface, and the second
by holding window reads until the sweep ends. Both are covered by test=core_reset and
test=reset_min, which pass.

Changes after the review
========================

Three changes were made to the reviewed plan. C1 came in two steps, when the units' shared
decisions were fixed and when the pipeline model showed a fault in its first form (M1 below). C2
came when the testbench measured a drain over its bound. Neither has had an independent review.
C3 came after release 1.0, from the power study of run r09, and was reviewed before it went in
(rows S5 to S9 above).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Change and reason
     - Severity
     - Rule now
     - Covered by
   * - C1
     - The plan let a beat at distance d = 2 wait one cycle at e2. That stall would reach the
       stages from e0 to e2 and, through the forward select, every lane. The change is two-fold.
       The d = 2 wait is taken as a one-cycle hold of the beat in the input register, before it
       reads the buffer, so the pipeline from e1 on never stalls and the stall no longer fans out
       to the lanes. The wait for a drain is decided from the header on the bus, so no accepted
       beat waits for a drain. Its first form, which accepted the first payload beat and held it
       in the input register, broke the bound of 8 cycles from acceptance to write (M1). The
       throughput is the same, one cycle per row conflict.
     - design change
     - ``rx_tready`` is low for one cycle after the first payload beat of a packet whose
       half-row the previous packet's last payload beat touched at d = 2, and that beat stays in
       the input register for the cycle. For a packet that waits for a drain, ``rx_tready`` is
       low from the cycle after its header and the first payload beat stays on the bus.
     - test=forwarding, test=workload and test=contexts pass with the RTL assertions of R8,
       pipeline model passes
   * - C2
     - The drain read one beat per cycle in row order. Under one-row FP32 packets on rows of both
       banks in turn, receive kept taking the half-bank that the drain needed next, and a drain
       of 32 FP32 rows took 93 cycles against the bound of 80 (R5).
     - design change
     - The drain reads its next beat and, when its port is free too, the beat after it, and
       clears up to two beats a cycle through a window of four beats. tx_egress has a 3-entry skid
       buffer, four slots with the output register.
     - test=backpressure passes (64 to 65 cycles against 80). The pipeline model reads in
       pairs as the RTL does and passes.
   * - C3
     - The macros' clock pins ran on every edge (1,999 edges per pin in the idle window, run
       r09), and the ungated branch to them took 0.326 mW at every load.
     - design change
     - Each macro wrapper has a clock gate per clock pin, opened by the requests for its port
       (read or write) or, on the undo macro, by its chip enable, with ``scan_en`` as test
       enable. A macro clock pin sees an edge only in a cycle that requests it, or in shift.
     - the testbench (16 runs), mutants and coverage on the new RTL, the macro unit bench

Found by the Murphi models
==========================

The Murphi models found three more faults in the plan as it stood. Each is fixed in the RTL and
the specification, and each has a planted fault (mutant) in its model that reproduces it and
keeps the counterexample with the test cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A BF16 packet completes a context, and the next packet on the same row follows it. Its
       first payload beat is accepted and then held in the input register while the drain runs,
       which can take hundreds of cycles, so that beat is written long after the 8 cycles.
     - high
     - The wait for a drain is decided from the header on the bus, and the first payload beat of
       a waiting packet is not accepted (C1).
     - mutant pipeline_input_hold_as_written, test=contexts (the next packet right behind the
       completing one) passes
   * - M2
     - A BF16 packet on row 0 completes context 1 on the edge at which the header of a context 0
       packet for row 0 is accepted. A check that sees only the committed context state finds
       nothing busy, and the first payload beat is accepted although the packet must wait.
     - high
     - The check on the bus counts the good verdict that leaves the input register on the
       header's edge. A context that it completes blocks with its context and its range, which
       is the 17th range compare.
     - mutant pipeline_refusal_misses_completion, test=contexts (completion on the header's
       edge, for the same context and for an overlapping one) passes
   * - M3
     - History registers that keep the last two write operations, whatever their age, forward a
       stale sum. After a drain, the next packet on the drained row adds to the sum from before
       the clear, and after a restore to the rolled-back sum.
     - high
     - The history registers are positional. A sum is forwarded from them only at d = 5 or 6,
       on the two edges after its write.
     - mutant pipeline_history_on_write, test=contexts (the next reduction on a drained row) and
       test=crc_rollback (good packets right behind failures) pass

Found after release 1.1
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A core reset takes hold in the ``cfg_clk`` cycle after the bridge's acknowledge
       synchronizer has sampled ``core_ack`` high, and clears ``core_ack``. The synchronized
       acknowledge is high for one cycle, which is enough for ``reg_ack`` and the fall of
       ``bridge_req``, but it is low again in the ``reg_ack`` cycle. The host still presents the
       finished access at the edge that ends that cycle, so the bridge takes it again and the
       core performs and acknowledges it a second time after the reset. A host that goes straight
       on takes that acknowledge as its next access's, which is never performed. S4's fix assumed
       that the acknowledge survives the reset. Releases 1.0 and 1.1 have the fault.
     - high
     - The bridge takes no request while ``reg_ack`` is high (release 1.1.1). In normal operation
       the synchronized acknowledge is still high in that cycle, so nothing else changes.
     - ``make reset-access``: the bench ``tb_core_reset_access``, +host=hold and +host=next, with
       a minimum core reset at 241 offsets 0.3 ns apart over the handshake, for a read and a
       write at each, passes. On the unmended bridge (``make reset-access-fault``) it fails 38 and
       68 of 482 trials, with a second acknowledge or a wrong ID.

Revision 2: TX_STALLS and ID
============================

Revision 2 (release 1.2) is an ECO on release 1.1's routed database. It adds one counter,
TX_STALLS at 0x024, which counts the ``core_clk`` cycles in which ``tx_tvalid`` is high and
``tx_tready`` is low, and it changes the ID to 0x494E_5202. The port condition is sampled in a flop
ahead of the counter, and the counter sits behind its own clock gate, which is opened by that
sample, by a write of the register and by core reset. The change was reviewed by reading, against
the block's requirements, the inr_slice interface at revision 1 and the change as stated. The RTL,
testbench, model and flow scripts were not read, and nothing was run, so every entry in the last
column is planned. A row marked high needs a test or a run of its own before the release.

Cycles below are ``core_clk`` cycles. A stall in cycle k is taken into the sample flop at the end
of cycle k and into the counter at the end of cycle k + 1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Case
     - Severity
     - Finding
     - Answered by
   * - E1
     - The parent holds ``tx_tready`` low while the block is idle, and the drain presents its
       header beat in cycle k + 1 with ``tx_tready`` still low.
     - high
     - A count formed from the sampled ``tx_tready`` and the current ``tx_tvalid`` counts cycle
       k, in which nothing was offered, once for every drain that starts under back-pressure.
       Both signals must come from the same cycle. Forming the AND ahead of the flop puts a gate
       on ``tx_tready``, against the change's own one-flop rule, so the sample flop should take
       ``tx_tready`` alone and a second flop beside it should delay ``tx_tvalid``. The event is
       formed after the two flops.
     - test=backpressure of the patched bench, with ``tx_tready`` low before a drain's header
       beat, after its ``tx_tlast`` beat is taken and with no drain at all, and TX_STALLS read at
       rest against the bench's own count at the port
   * - E2
     - Back-pressure lasts from cycle 100 to cycle 199, and a read is performed in cycle 150.
     - medium
     - The read returns 49 (cycles 100 to 148), because the stalls of cycles 149 and 150 are not
       yet in the counter. The count lags the port by two cycles. The rule that a read returns the
       value at the cycle of the access still holds for the register, but the interface must give
       the lag at the port, because the model and the bench's bounds depend on it. A read
       performed two or more cycles after the last stall is exact.
     - a rule in the Registers section of the interface, test=backpressure
   * - E3
     - A write of TX_STALLS is performed in cycle c during steady back-pressure.
     - high
     - The write wins over the increment for the stall of cycle c - 1, which sits in the sample
       flop in cycle c. The value returned with the write covers the stalls up to cycle c - 2 and
       the new count starts with cycle c, so exactly one stall cycle is in neither. This is what
       "the write wins" means for this counter, and the interface must say so. The host cannot see
       cycle c, so the bench can only check that a later read lies between the stalls counted
       from ``reg_ack`` and those counted from the rise of ``reg_req``.
     - test=backpressure, with a write during steady back-pressure checked within that window and
       a write at rest followed by an exact count
   * - E4
     - A read is performed during back-pressure while the counter carries from 0x0000_00FF to
       0x0000_0100.
     - low
     - No fault when the counter is in the core domain and joins the core-side read mux. The
       access is performed in one core cycle, and the core-side read data register takes all 32
       bits in that cycle, so the host never sees a torn value. The order against the stall is
       free, as for the other counters. A counter read from the cfg side would be a 32-bit
       crossing of a changing value.
     - the Meetings table of the interface, a read during back-pressure in test=backpressure, the
       crossing check at sign-off (still only the two reset synchronizers and the bridge)
   * - E5
     - Back-pressure has lasted 500 cycles when ``core_rst_n`` falls, ``tx_tready`` stays low
       through the reset, and a TX_STALLS read is the first access after the reset ends.
     - high
     - The read must return 0. After the reset every CTX_TARGET is 0 and ``tx_tvalid`` stays low
       until the next drain, so no stall can occur before software sets the targets, and any
       other value is stale state. The counter is cleared only because reset opens its gate (R7).
       The sample flop holds a stall when the reset takes hold, and that stall must not reach the
       counter after the reset ends.
     - test=core_reset and test=reset_min of the patched bench, with back-pressure held across
       the reset and a TX_STALLS read in the first cycle after it
   * - E6
     - The interface says that every flop behind a reset is reset synchronously. The kit's flops
       have no synchronous reset, so a reset is a gate in front of D.
     - medium
     - A reset on the flop that samples ``tx_tready`` puts that gate on the ``tx_tready`` path.
       The flop should have no reset, like the core-side read data register of the bridge, with
       the delayed ``tx_tvalid`` of E1 reset so that the event is 0 in reset. The interface must
       list the exception.
     - a rule in the Resets section of the interface, the four-state reset simulation on the ECO
       netlist
   * - E7
     - Traffic runs with ``tx_tready`` always high (idle, partial load, full load).
     - medium
     - The gate's enable is 0, so the 32 counter flops see no edge. A gate stuck open changes
       nothing that the bench sees, and its mutant is set aside (S8), so only an edge count shows
       it. The sample flops and the gate's clock pin still toggle on every edge, a few cells
       against the idle target. The gated share rises.
     - an edge count at the new gate's output in each window without back-pressure (0 expected),
       as the macro clock check does for the macro pins, ``make power`` (idle at most 4.0%,
       partial at most 43.0%) and the gated-share check on the ECO database
   * - E8
     - Back-pressure on every cycle for 2^32 cycles, about 5.05 s at 850 MHz.
     - low
     - The counter wraps to 0 like the other counters, and software that reads it more often than
       every 5 s can take differences. No bench run reaches the upper bits, so mutants there can
       survive. A run with some 5,000 stall cycles reaches the carry into bit 12.
     - the counter rule of the interface, equivalence of the ECO netlist with the patched RTL (the
       wrap itself is not tested)
   * - E9
     - A cfg reset meets a TX_STALLS write during back-pressure, and the host repeats the write.
     - low
     - The bridge is unchanged. The write is performed once or not at all and never acknowledged,
       and the repeat sets 0 again, so the count starts from the repeat. This is the existing rule
       for every counter. A cfg reset leaves TX_STALLS counting.
     - the Resets section of the interface, test=cfg_reset unchanged
   * - E10
     - The sample flop adds a D pin and its wire to the ``tx_tready`` net. The budget is the
       requirements' transmit delay of 590 ps, which leaves 1176 - 590 - 35 = 551 ps at SS for
       the pin-to-flop path, the flop's setup and 5% OCV. The interface gives no port timing.
     - high
     - Placed beside the pin, the new path keeps most of the 551 ps. The risk is to the existing
       ``tx_tready`` paths, which the added load slows, and to hold at FF on the short new path.
       Hold buffers and resizing must go on the new branch after it leaves the existing net,
       because a buffer on the shared trunk delays every existing ``tx_tready`` path. The sample
       flop is a port register, so its clock arrival joins the port-register skew.
     - sign-off STA of the ECO database at SS and FF in both modes, with the worst ``tx_tready``
       setup and hold slack beside release 1.1's, at least 50 ps on the new path at SS, and the
       port registers at most 45 ps from the mean
   * - E11
     - A read of 0x024. In revision 1 the address decodes as unmapped, and no read data bit has a
       term for it.
     - high
     - The 32 counter bits and a decode of 0x024 join the core-side read mux ahead of the read
       data register, so every read data bit gains a term. In the routed netlist this replaces or
       adds cells in the existing mux tree, and a replaced cell slows the existing legs through
       it. A counter at the east edge would put 32 wires across most of the block's 189 um width
       into this path, and their repair buffers count against the 60 allowed. A counter beside the
       register file leaves one wire, from the sample flops, to cross the block.
     - sign-off STA (every new path at least 50 ps at SS, the existing read paths still met),
       equivalence of the ECO netlist with the patched RTL, the replaced mux cells in the frozen
       table's exceptions with their reason
   * - E12
     - Revision 1 reads 0x494E_5201 at 0x000 and revision 2 reads 0x494E_5202. Only read data
       bits 0 and 1 differ (bit 0 from 1 to 0, bit 1 from 0 to 1).
     - high
     - The ID has no flops. Synthesis folded the constant into the read mux, so in revision 1 bit
       0 has a term for address 0x000 and bit 1 has none. The ECO moves that term from bit 0 to
       bit 1. The term can be shared with the decode of STATUS (0x004) and PARAM (0x008), so an
       edit of a shared cell can break their low bits. Every replaced cell is listed in the frozen
       table's exceptions.
     - equivalence of the ECO netlist with the patched RTL's synthesis, an ID read expecting
       0x494E_5202 and reads of STATUS and PARAM in the patched bench
   * - E13
     - The ECO adds 33 or 34 scan flops and one clock gate to eight core chains of 587 to 588
       flops.
     - high
     - The gate's test enable must be ``scan_en``, or the counter does not shift and its chain
       breaks. To stay within one flop of each other, all eight core chains must take three to
       five new flops each, so most new flops go into chains that are not the nearest, on long
       scan wires. None may go into chain 8, which is on ``cfg_clk``, even where its flops are the
       nearest. Hold at FF on the new scan wires is checked in scan mode.
     - the scan shift simulation through every chain on the ECO netlist, the chain check in CI,
       sign-off STA in scan mode
   * - E14
     - The new gate and its 32 flops hang on the nearest leaf of the existing tree.
     - medium
     - One gate drives 32 flops, so the counter must be placed compactly and the gate sized for
       the slew limit. The new sinks join the skew over all flops, and the leaf's added load moves
       the arrival at its existing flops.
     - the clock slew check (at most 55 ps at TT) and sign-off skew (at most 70 ps at SS) on the
       ECO database
   * - E15
     - Software reads 0x024 and 0x000 on a revision 1 block, or writes 0x024 and looks at
       ``reg_rdata``.
     - low
     - Revision 1 returns 0 at 0x024 as an unmapped address, ignores the write and returns 0 with
       it, and returns 0x494E_5201 at 0x000. A revision 2 counter that has not counted also reads
       0, so software must tell the revisions apart by the ID's low byte. The interface must give
       both revisions' values and define ID [7:0] as the revision.
     - a rule in the Registers section of the interface, the integration note
   * - E16
     - The sign-off bench may have at most twelve runs, and the release bench already has twelve.
     - medium
     - The TX_STALLS and ID checks cannot be a thirteenth run. They go into existing runs
       (test=backpressure, test=core_reset, test=reset_min), and a new case file beside the locked
       ones is read by one of them. The added cycles must keep all runs within sign-off's 40 s.
     - the bench check of the ECO configuration on the patched copy, twelve runs passing

The RTL patch follows E1 and E6: ``tx_tready`` and ``tx_tvalid`` are each sampled in a flop with
no reset, and the event is formed after the two flops. The patched bench answers E1 to E5, E9 and
E16 in its twelve runs (test=backpressure_rev2 and test=core_reset_rev2 are the new case files), and
it passes in sign-off's bench check on the patched copy. The rows that need the ECO database (E7,
E10 to E14) rest on the trials of run r20 and on the release run r21. On r21's ECO database,
sign-off's slack, clocks, electrical, equivalence, rtl, gatesim and frozen checks passed; the new
path from ``tx_tready`` into its sample has +7.8 ps of hold at SS and +8.2 ps at FF, the worst
setup through any new cell is +263.6 ps at SS, and the port registers stay 37.9 ps from the mean
(E10, E11, E14); the scan shift simulation passed through all nine chains of 592 and 57 flops and
the floorplan check found each synchronizer pair together (E13); and the idle check counted 0
edges at the new gate's output in each idle window (E7). Sign-off failed that database on routing
and setup at SS (run r21). On r20's trial T8,
sign-off's slack, clocks, electrical and equivalence checks passed with the samples on a leaf of the
ungated tree and behind a buffer of their own on the port net (E10, E14), every new flop was in a
core chain of 592 and the scan shift simulation passed through all nine chains (E13), and
equivalence with the patched RTL held for the read data registers (E11, E12). For E7, the own idle
check counts the edges at the new gate's output in the three idle windows as it counts the macro
clock pins (``make eco1-checks``); on T8 it counted 0 in each. For E13, the ECO stitches the flops
that one chain takes from one clock net as a run, and never behind a synchronizer's first stage,
after T8 put a new flop between the two stages of ``u_reg_file.u_request_sync``.

Three points of the change as stated are settled by these rows. Sampling "the port condition" in
a flop and giving ``tx_tready`` nothing but one flop input cannot both hold, so the sample flop
takes ``tx_tready`` alone (E1). That flop cannot have the synchronous reset that the interface
gives every flop (E6). The write-wins rule loses one stall cycle per write during back-pressure
(E3).
