r20 Revision 2 ECO trials on release 1.1's database
===================================================

Revision 2 (TX_STALLS at 0x024 and ID 0x494E_5202) is built as a patch set in eco/eco1 and an ECO on
release 1.1's routed database, the second ECO round of ``make signoff``. These trials ran the ECO
on that database in a working build folder, with the flow scripts of the commits named below, on 8
threads while a second 8-thread run shared the machine. They are not the release run of 1.2, which
must be one uninterrupted ``make eco1-signoff`` in a fresh clone.

The start database was checked first. A fresh clone of 09e49e9 ran ``make eco2`` from an empty
build folder in 2 h 43 min, and its eco2.odb has the checksum of run r19's (e39e17b6). So release
1.1 rebuilds exactly, and the trials' start database is the signed-off one.

How the ECO is built
--------------------

- The new logic alone (eco/eco1/delta.sv) is mapped by Yosys and ABC into 212 cells: 35 scan flops,
  one clock gate and 176 gates. Synthesis of the whole patched RTL has 216 cells more than release
  1.1's (39,759 against 39,543), which is the change's estimate.
- flow/eco1.tcl adds those cells by name and connection, places them among the flops they read and
  feed with every start cell LOCKED, hangs the flops and the gate on the existing tree, stitches the
  new flops into the eight core chains, mends hold on the ECO's own endpoints, and takes up the wires
  of the ECO's nets and of the nets whose M1 or M2 wires lie on the new cells.
- flow/eco1_route.sh routes those nets in a scratch session from DEF, with every other net held as
  special wiring (flow/eco1_def.py), splices the routes back into the full DEF, and writes the
  database from it. Up to T8, a marker that the router left against a held net took that net into
  the next session, up to three. From T9 on, the router's checker runs on the spliced DEF too, and
  from T12 on each later round routes only the nets that the markers name (T12 below).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - What ran
     - Result
   * - T1
     - Detailed routing of 1,167 nets (the ECO's and every net of the start cells within a micron of
       a new cell) on the whole database, as the release's ECO rounds route
     - 1,356 markers at 70% of the first pass, 237 at the fourth pass after about 50 minutes; stopped,
       too slow for the 45-minute target
   * - T2
     - The same nets in a scratch session with every other net held as special wiring, 4 threads
     - 0 markers after 14.5 minutes; the final session found two nets without a wire (the scan
       enable and reset roots, which the ECO had touched and left)
   * - T3
     - ``make eco1`` of 865ffa0 with the root nets left alone, 491 nets (319 of the ECO and 172 with
       M1 or M2 wires on the new cells)
     - 2 markers against one held net, 0 in the second session; stages 129 s, 406 s, 374 s and
       34 s; 251 cells added, 0 moved, removed or resized, 482 nets routed again (sign-off's count)
   * - T3 sign-off
     - ``signoff run signoff/inr_slice_eco1.toml`` on T3, without the release bars
     - SIGNOFF FAIL, 19 checks passed. The ID read 0x494E_5201 at gate level and 32 read data
       registers differed from the patched RTL: the read leg took the window flag with its polarity
       inverted. The port samples sat on a leaf 98 ps after the mean, with 99 ps of clock slew and
       -166 ps of hold at SS from ``tx_tready``. Routing had 58 corner-spacing markers (M2 to M4)
       between ECO wires and held ones, and the GDS 17 corner-spacing markers of the DRC deck.
   * - T4
     - A cleanup pass of the router on the whole spliced database
     - 238 markers at 30% of the first pass after 9 minutes; stopped, as slow as T1
   * - T5
     - Nets with a wire within a micron of the ECO's guides kept as regular routed nets in the
       scratch session (13,919 of them)
     - 1,493 markers at half of the first pass; stopped, as slow as T1
   * - T6
     - ``make eco1`` of ef5617b: the read leg's window flag corrected, the port samples among the
       flops of the ungated leaf nearest the mean (no ungated leaf lies within 40 um of the port),
       the count's gate chosen once more on the error seen, every other net held
     - ECO stages 645 s to the GDS. Sign-off without the release bars: gatesim 24 of 24 (the ID
       reads 0x494E_5202), frozen 7 of 7, bench, coverage, mutants, LVS and structure passed. Equiv
       failed on the 32 read data registers, in states where the misc page and another page are
       both selected, which the decode never sets but the proof does. Setup at SS -13.4 ps from
       ``tx_tready`` into ``u_tx_egress.tx_tdata[66]`` (the samples' long wire on the port net),
       and hold at SS -108 ps on seven scan links into the new flops, whose scan inputs hang on
       start nets that the hold pass did not take. One routing session ended with 6 markers and
       went on, because a script change had dropped its check.
   * - T7
     - ``make eco1`` with the read leg also giving way to the target and status pages, the ready
       sample behind a buffer of its own at the port buffer, and hold mended on the new flops' scan
       inputs
     - ECO stages 890 s to the GDS, 257 cells added (211 of revision 2's logic, the count's clock
       buffer and 45 repair and hold buffers), 526 nets routed again, one held net taken into the
       second routing session. Sign-off: equiv, frozen, bench, coverage, mutants (29 of 30, 18 of
       20), LVS, placement, structure and crossings passed. Slew at SS failed on one 28-load net of
       the count's clear (332 ps against 320 ps), and hold at SS on one start path, from the context
       table into ``rx_tready``, at -8.2 ps (+19.1 ps in release 1.1): the count's gate hangs on a
       trunk net of the ungated tree, driven by a BUFx2, and its wire made the registers below it
       later. The later checks of this run were cut off when T8 started in the same folder.
   * - T8
     - ``make eco1`` of 3c425e6: the count's gate on the tree through a tap buffer beside the trunk
       net's driver, repair with 30% slew and 20% cap margins
     - ECO stages 933 s to the GDS, 280 cells added (over the bound of 276: 61 hold buffers with the
       count 8.6 ps after the mean), 571 nets routed again, 0 cells moved, removed or resized.
       Sign-off: SIGNOFF FAIL with 27 checks passed, failed routing, drc and record. Slack, clocks,
       electrical, equiv, rtl, frozen, gatesim, power, IR, LVS and mutants passed. Routing had 59
       corner-spacing markers (22 on M2, 36 on M3, 1 on M4) and the DRC deck 17 (M2.S.6, M3.S.6),
       between the ECO's wires and held ones. The record check has no rows for this
       configuration yet.

   * - T9
     - ``make eco1`` with the scan flops stitched in runs (the flops that one chain takes from one clock
       net, one after the other, behind a chain flop that feeds no synchronizer stage), the held
       clock trunks widened by their nondefault spacing on M4 to M7 in the scratch session, and the
       router's checker on the spliced DEF, whose markers between an ECO net and a held net took the
       held net into the next session
     - 268 cells added (48 hold buffers, against T8's 61), 551 nets. The checker found 60 such
       markers after the second session (checker 93 s on 8 threads, router sessions 6 to 7.5
       minutes), and 30 after the fourth, each against nets that the session before had taken in.
       Stopped in the fifth session: too slow to converge.
   * - T10
     - T9 with the count's clock aimed 14 to 26 ps after the mean
     - The prediction missed: the first net chosen, 107 um away, put the count 77 ps after the
       mean, and the corrected choice 39 ps before it. 78 hold buffers, 298 cells. Stopped; the
       window went back to 5 to 25 ps.
   * - T11
     - T9 with keep-outs: each checker marker became a piece of the held net's special wiring in
       the next session, and all of the ECO's nets were routed again
     - 268 cells. 67 markers after the second session; the third and fourth sessions then left
       router markers at keep-outs (10 and 1 held nets), and the checker of the fifth was killed
       when the machine ran out of memory (it took 37 GB on 8 threads while a routing experiment
       held 14 GB). An experiment with every held net as fixed regular wiring in place of special
       wiring reached 30% of the router's first pass in 7.5 minutes on 4 threads and was stopped.
   * - T12
     - Routing rounds that start from the last spliced DEF: the first routes the ECO's nets, and each
       later one only the nets that the router's or the checker's markers name, with keep-outs of
       2 nm around the checker's boxes on the held nets beside them (on T11's ECO script output)
     - The first round's router left 4 markers (7 minutes); the second round routed those 4 nets in
       106 s. Its checker on the whole die was killed for memory at 32 GB on 4 threads while the
       release run's routing held 18 GB; on boxes around the round's nets it found 6 markers. But
       the check read only the last round's nets, so the first round's were never checked. Stopped.
   * - T13
     - T12 with the checker reading, after each round whose router ends clean, the boxes around
       every net routed since the last check (the whole die in six overlapping tiles when those
       cover over half of it), markers within 1 um of a box's edge left out, and a marker counted
       only between nets of different rounds
     - Rounds of 551, 4, 45, 15, 4, 2 and 23 nets. The first round's router left 4 markers; the
       check after the second read the whole die in six tiles (198 s on 4 threads) and found 68
       markers between rounds, which sent 45 nets into the third round with 68 keep-outs. The router
       then stopped at 11, 2 and 2 markers in rounds 3 to 5, at pins crowded by keep-outs, and took
       9 minutes in round 3. The check after round 6 found 35 markers between rounds, and round 7
       stuck at 20. Stopped after 40 minutes of routing: keep-outs on every held net converge too
       slowly.
   * - T14
     - T13 with the nets of a marker between rounds all routed again in the next round, keep-outs
       only on clock nets of earlier rounds, and at most 8 router passes a round
     - The first round took 10 minutes beside the release run's routing. The check after round 2
       found 68 markers between rounds (as on T13) and sent 100 nets into round 3; the check after
       round 4 found 65. Rerouting both nets made as many new markers as it cleared; stopped after
       23 minutes. A last experiment kept the 23,509 held nets with a wire within 1 um of round 5's
       nets as fixed regular wiring, so that the router would see their corners: its first pass
       reached 20% in 2.7 minutes on 6 threads and was stopped, too slow.
   * - T15
     - After the release run r21: b3902ab's routing on T11's ECO script output (r19's database),
       with a routing budget of 45 minutes in place of 30
     - As on T13, the check after round 2 found 68 markers between rounds, and rounds 3 and 4
       routed 45 and 15 nets. From round 5 on, each round routed the same two nets (``_32525_`` and
       ``_32535_``), whose wires shorted on M2 each time: the router's markers named only the
       round's own nets, so the next round was the same. flow/eco1_route.sh does not widen such a
       round with the held nets beside the marker. Stopped at round 11 after 30 minutes.
   * - T16
     - T15's start, with the routing budget of 30 minutes, and a round whose router markers name
       only its own nets taking in the held nets with a wire within 0.5 um of a marker
       (``flow/eco1_def.py beside``). A single round on T15's state with the two shorted nets and
       their 30 neighbours had cleared that short (168 s), leaving markers against held nets.
     - Rounds of 551, 4, 45, 15, 31, 4 and 26 nets. Round 4's markers named only its own nets,
       and round 5 took in their neighbours (31 nets); round 6 routed clean, and its check found
       40 markers between rounds. Stopped in round 7 at the end of the session: the loop of T15 is
       gone, but the rounds still converge slowly.

.. list-table:: T8 against release 1.1 (r19) and the release 1.2 targets
   :header-rows: 1

   * - Figure
     - 1.1 (r19)
     - 1.2 target
     - T8
   * - setup at SS, hold at FF
     - +6.5, +8.4 ps
     - at least +6.5 and +8.0 ps
     - +5.0 ps (``rx_tdata[27]`` into ``drain_wait``, missed), +8.5 ps
   * - core_clk skew over the flops at SS, port registers from the mean
     - 66.4, 38.4 ps
     - at most 70 and 45 ps
     - 65.1, 36.6 ps
   * - clock-pin slew at TT, IR drop
     - 30.9 ps, 0.73%
     - at most 55 ps, 1.10%
     - 31.0 ps (a new count flop), 0.74%
   * - cells added
     - n/a
     - at most 216 and 60 repair buffers
     - 280 (212 of the change and 68 repair, hold and clock buffers, missed)
   * - power in the workload run
     - 54.4 mW
     - (no target)
     - 54.4 mW

.. image:: img/r20_eco1_cells.png
   :alt: T7's routed ECO database with its 257 cells marked in red

The picture is T7's GDS with the ECO's cells marked (flow/eco1_picture.py). The count, its gate
and the read leg sit among the register file's flops at the lower left, and the port samples went
with them, to the flops of their leaf. The scattered cells are hold and repair buffers on the scan
links into far chains and on the samples' wires.

Figures that hold across the trials
-----------------------------------

- The new logic maps into 211 or 212 cells, against the patched synthesis' 216 more than release
  1.1's. The new flops are 35 (two samples, the 32-bit count and the write select), and every one
  went into a core chain: the eight chains end at 592 flops each (587 and 588 before).
- No start cell was moved, removed or resized in any trial (sign-off's frozen figures on T3: 0, 0
  and 0).
- Up to T8 the ECO's stages took 10 to 15 minutes on 8 threads from release 1.1's database to the
  GDS, against the 45-minute target, with the routing from DEF. Routing the whole block (T1) was
  not finished after 50 minutes. The routing rounds of T12 to T14, which add the checker, ran 23 to
  40 minutes before they were stopped, and the release run r21 bounds them at 30 minutes.
- Mutants on the patched RTL: 29 of 30 and 18 of 20 in control, with two mutants of the new sample
  logic among them (both caught). Coverage 100% of lines and 99.6% of branches.

What failed or went unchecked
-----------------------------

- No trial has reached SIGNOFF PASS. T8 fails on routing and DRC alone: the scratch session's
  router keeps its spacing to held wires but not its corner spacing. A fix must make the router
  see those corners without routing the whole block again (T1, T4 and T5 were too slow).
- Setup at SS on the receive header check fell from +6.5 to +5.0 ps on T8, from the clock changes
  of the ECO, which the ECO script does not yet hold to release 1.1's figure.
- Hold and repair buffers: T8, with the gate behind a tap buffer, put the count 8.6 ps after the
  mean and took 61 hold buffers, so the ECO added 280 cells, over the bound of 276.
- ``make eco1-checks`` on T8: the seven checks of ``make checks`` passed (power shares 42.1% at
  partial load and 2.9% idle of 16.064 mW, gated share 99.6% of 4,793 flops, SLVT 13.6%, scan
  shift through all nine chains with 592 flops in each core chain, four-state reset, CRC buffer,
  no clock edge at the macros when idle), and the clock slew check passed at every corner and
  mode (worst sink 31.0 ps at TT, a new count flop). The floorplan check failed on two items.
  Chain 7 has a new flop between a reset synchronizer's two stages, which the stitching must skip
  (the ECO inserts after the nearest chain flop, and that was a first stage). Its utilization item
  read 0.0% at the floorplan: the final session builds the database from DEF, which drops the
  block's record of the cell area that the floorplan sized the core from (53.7% now against the
  52% target). The final session now copies that record from the start database. The same
  rebuild gave the macros' clock pins the LEF's signal type, so that ``make eco1-power`` on T8
  lost the macros' clock gates from the clock tree and failed its own sum check (sequential cells
  0.5% over the tool's group); the final session now copies the start database's pin types.
- ``make eco1-views`` and ``make eco1-check-views`` on T8 passed (0 failures). Against release
  1.1's views, built from r19's database in the same folder, the SS view's mean register arrival
  moved from 451.6 to 453.1 ps and ``tx_tready``'s setup figure from -36.2 to -34.9 ps.
  ``make eco1-power`` on T8 failed on the macros' clock pin types (above). The clock report has not
  run on a trial database.
- The idle check with the counter gate's output (``macro_clock_idle --gate``) passed on T8: 0
  edges at the gate's output in the three idle windows. Fed the first window with two edges
  written in at that output (``make eco1-idle-gate-fault``), it failed as it should.
- ``flow/eco1_new_paths.tcl`` on T8: the worst setup at SS of any path through the ECO's 278 data
  cells is +262.1 ps (``u_reg_file.command_word[3]`` into ``u_reg_file.core_rdata[2]``). With a
  bar of 300 ps in place of 50 it failed, as it should.
- The release run that followed T14 is r21 (runs/r21_release_1_2_run.rst); T15 ran after it.
- flow/eco1_route.sh of r21 repeats a round unchanged when its router's markers name only the
  round's own nets (T15, rounds 5 to 11); r21 did not meet this case. Since T16 such a round takes
  in the held nets beside the markers, which broke the loop on T16.
