r15 Clock balance on the global routes: trials on r14's placement
==================================================================

Run r14 left the release 1.1 clock targets missed after routing: 49.9 ps of skew at SS at its
tree stage, 120.2 ps after routing, and the port registers up to 66.5 ps from the mean. These
trials take the two changes that r14's record named, check each on global-route parasitics, and
route the best. They start from r14's placement (flow of 253b83e; synthesis to placement is the
same in every commit of this record) in worktrees under the build cache, stage by stage with
``flow/run_stage.sh``, and are not release runs. The flow that came out of them is commit
ff90e5a.

Global-route parasitics
-----------------------

``make clock-report``'s script now takes ``CLOCK_SPEF=global`` for a database saved after global
routing, and estimates on the global routes kept in it. On r14's own database ahead of detailed
routing (``route/global.odb``) it gives 92.3 ps of skew at SS, between the placement estimate
(50.6 ps) and the extracted figure after routing (120.2 ps), with the same subtrees latest (lane
pair 3). So the global routes show most of what routing does to the tree.

Trials
------

.. list-table:: Trials at SS (sign-off's midway arrival; flow's measure, latest arrival, in brackets)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - macro buffers at the taps (tree stage of 3911b36 and ff90e5a)
     - each macro's BUFx12 at the driver of its nearest ungated tree net, its delay chain there
     - tree stage: 45.1 ps of skew on placement parasitics, header-check registers 26.3 ps after
       the mean, 367 hold buffers after repair, 2 cells moved ahead of gates; on the global routes
       of a routing stage without other change: 94.2 ps, port registers within 42.6 ps of the
       mean (r14: 92.3 ps, 55.5 ps)
   * - balance in the tree stage on global routes (3911b36)
     - after the tree stage's repair, a global route, then the level and macro balancing again on
       it, each round's changed nets routed again incrementally
     - skew on the stage's own global routes 111.4 -> 104.6 ps (flow's measure), 115 delay
       cells; the database's global routes read 98.0 ps. The release run of 3911b36 was
       stopped by hand in its routing stage
   * - balance in the routing stage, to the latest subtree (ff90e5a)
     - the same balancing on the routing stage's global routes, then the macros, then delay
       cells ahead of gates with enables under 15 ps after setup repair
     - 87.6 -> 54.9 ps on the global routes (flow's measure), 125 delay cells, flop mean up 64 ps,
       10 cells ahead of gates; extracted after detailed routing: 62.8 ps
   * - balance in the routing stage, to the earliest reachable arrival (not in the flow)
     - each level's goal the earliest arrival that all subtrees can reach by taking cells out,
       goals taken again each round
     - 87.6 -> 67.8 ps on the global routes (flow's measure), 25 delay cells fewer, flop mean
       649.0 -> 646.6 ps; extracted after detailed routing: 77.4 ps, port registers within 41.8 ps,
       header-check registers 40.0 ps after the mean, setup -1.3 ps and hold -6.2 ps at the
       final stage

The tree-stage version failed for a reason found on its database. Estimated on the global routes
saved with it, lane pair 3's flops had a mean latest arrival of 698.0 ps; after a fresh global
route of the same placement in another session, 654.2 ps, while the other top-level subtrees moved
by under 15 ps. Two clock nets behind the pair gate took detours in one route and not in the
other: the delay cell that drives the lane's clock root (67.1 against 43.1 ps) and the wire from
the lane's first branch to its operand gate (20.1 against 6.4 ps). The routing stage starts from
a fresh global route, so a balance made on the tree stage's routes does not carry over. In the
routing stage the balancing measures the routes that detailed routing then follows.

Balancing in the routing stage first stopped the resizer: ``repair_design`` ended with
``[ERROR EST-0104] inconsistent parasitics state`` when cells had been added through the database
and the parasitics then estimated on global routes. Small sessions on the tree stage's database
showed the same with one delay cell added, with an incremental and with a full global route, and
that an estimate from placement ahead of the global-route estimate clears it; the routing stage
does that before each resizer call.

Routed trial of ff90e5a
-----------------------

Worktree at 3911b36 with ff90e5a's three flow files, r14's placement, tree stage (4 threads,
495 s), then the routing stage and the final stage (8 threads, beside another 8-thread routing
run). The tree stage reproduces the earlier trial's metrics exactly.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Result
   * - routing stage, balancing
     - global-route skew 87.6 -> 54.9 ps, flop mean 649.0 -> 712.9 ps (flow's measure); 125
       delay cells; macro write clocks 36.6 to 46.5 ps before the mean, read clocks -9.9 to
       +8.5 ps
   * - routing stage, repair
     - setup repair from -137.6 ps (gate enables); 10 cells moved ahead of gates; setup +4.5 ps
       before hold repair; 60 hold buffers; after the incremental route setup +7.5 ps, hold
       +14.1 ps on the global routes
   * - routing stage, detailed route
     - 5,744 s, overflow 0, 0 router markers, 0 antenna violations
   * - final stage
     - 40,731 cells, 5,444.0 um2, 53.8%; setup at SS -2.5 ps, hold at FF +0.9 ps (r14: -33.5 ps,
       -10.4 ps)

The clock report's script on the final stage with its extracted SPEF at SS::

    core_clk at slow: flop mean 604.3 ps (macros left out), flop skew 62.8 ps
      port registers                       320   585.9   604.1   641.5    55.6     -0.1    +37.3  u_tx_egress.tx_tdata[50]$_DFFE_PP_/CLK
        header-check registers               6   636.3   636.5   636.6     0.3    +32.2    +32.3  u_rx_ingress.e0_hold$_SDFF_PN0_/CLK
      macro clock pins                      18   565.2   592.4   627.4    62.1    -11.9    -39.0  u_acc_buffer.g_bank[1].g_macro[3].u_macro.u_ram/wclk

``make power`` on the final stage (run by hand on that database): full load 16.279 mW, partial
42.3% (seeds 42.3%, 42.3%), idle 3.0% (seeds 3.0%, 3.0%). r14's final stage gave 16.162 mW,
42.0% and 2.6%. The delay cells of the balancing sit behind gates; at idle acc_buffer takes
0.139 mW (r14's second round: 0.088 mW), where each macro's buffer now drives the long wire to
its macro on every edge.

ECO rounds and sign-off of the trial
------------------------------------

``make eco2`` in the worktree (8 threads) after ``make -t`` had marked the stages up to the final
stage as built, then ``signoff run signoff/inr_slice.toml --release --out build/signoff_trial``.
The worktree has no locked limits beside it, so the lock check is not applicable there.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Result
   * - 1
     - setup at SS -2.5 ps and hold at FF +0.9 ps on the final stage's parasitics; 101 cells
       changed, among them 67 resized (61 VT swaps) and 33 hold buffers, and 15 pin swaps; 2,581 nets
       routed again (25 with kept wires broken on a pin); markers 6,383, 1,070, 992, 9 and 0;
       detailed routing 54 min 40 s
   * - 2
     - setup at SS -0.2 ps on round 1's parasitics, under its 5 ps margin, but no cell changed,
       so nothing was routed

The round ran twice: the second time with a change to flow/eco.tcl that also routes again the
nets of pins joined to another net without a new master (135 such pins, 13 more nets). The 20 open
nets below came out the same in both, so that change is not in the flow.

.. list-table:: Sign-off with the release bars on round 2 (trial, not a release run)
   :header-rows: 1

   * - Figure
     - r14 (release run)
     - r15 trial
   * - setup at SS, hold at FF
     - -22.4 ps, +8.7 ps
     - +11.6 ps, +6.5 ps
   * - core_clk skew, port skew at SS
     - 120.2 ps, 66.5 ps
     - 62.5 ps, 37.7 ps
   * - clock-pin slew at TT
     - 26.4 ps
     - 28.7 ps
   * - cell area, power in the workload run
     - 5,446.9 um2, 54.6 mW
     - 5,447.9 um2, 54.7 mW
   * - checks failed
     - slack, clocks, record
     - routing, lvs, parasitics, record; slack and clocks only for their pending rows, under
       which nothing fails any more

SIGNOFF FAIL, 22 checks passed. The routing, LVS and parasitics checks find the same 20 nets
open, for example::

    fail opens: 20 of 41317 signal nets open: net2781 (_69322_/A on M1 at 25.569 76.275 um does not reach _68922_/A), _34152_ (rebuffer3209/A on M1 at 37.395 43.605 um does not reach _68108_/A), ...

The cells named keep their place, master and nets from the database saved ahead of detailed
routing (``route/global.odb``) to the routing stage's output, and the detailed router reported 0
markers. net2781 was routed again by the ECO round and is still open at the same pin. Each of
the five pins named that is not reached belongs to a cell in a flipped (MX) row. The cause was not
found.

The record check fails on cell area and power, which moved more than 2% from release 1.0's
runs/signoff.csv; that is the expected result for a new release until its own figures are
recorded. The setup and hold margins at sign-off (+11.6 ps, +6.5 ps) are under release 1.1's
+15 ps and +8 ps.

On the second round's database, run by hand:

* the clock report's script at SS: skew 62.5 ps, port registers within 37.7 ps of the mean
  (``tx_tdata[50]``), header-check registers 32.2 ps after it, macro write clocks from 40.1 ps
  before the mean; 1,053 hold buffers (r14: 1,194; r12: 3,178), of which 20 have no arrival at
  SS, as many as the open nets (not looked into);
* ``make power``: full load 16.287 mW, partial 42.3% (seeds 42.3%, 42.3%), idle 3.0% (seeds
  3.0%, 3.0%).

.. figure:: img/r15_trial_eco2_small.png

   Second ECO round of the r15 trial, drawn by
   ``flow/layout_picture.py eco2.gds r15_trial_eco2_small.png 640 416``.

Not run
-------

No release run of ff90e5a was made. The own checks of ``make checks``, ``make views`` and
``make check-views`` did not run on the trial. ``make clock-report`` as such did not run; its
script ran by hand on the final stage and the second round at SS only. The release run of
3911b36 (fresh clone, ``make signoff``) was stopped by hand in its routing stage, after the tree
stage's figures above. The balance to the earliest reachable arrival was routed but not taken
through the ECO rounds.

Next
----

Find why the 20 nets stay open, then the release run of the flow. The setup margin at sign-off
needs about 3.4 ps more and the hold margin 1.5 ps more; the second ECO round's margins (5 ps
each, on the flow's own measure) are where that would go.

Cause of the open nets, found after this record
-----------------------------------------------

A count of the signal nets with two or more pins and no wire, on each database of the trial,
gives 0 on ``route/route.odb``, ``final/final.odb`` and ``eco/eco.odb``, and 20 on
``eco2/eco2.odb``: exactly the 20 nets that sign-off found open. A rerun of the second round with
the count in its script (below) finds the 20 already after the repairs, before any wire is taken
up on purpose. Between reading the database and the count the round ran ``repair_design`` (no
change), the setup repair, which reports 12 iterations and no kept change while its worst slack
moves from -0.2 to +5.5 ps, the hold repair (nothing to repair) and detailed placement (no cell
moved). So the setup repair's tried and undone moves took up the wires; the pins named are
commutative inputs (AND2 A, OR5 A and C), which pin swaps exchange, and the slack rose because
the nets without wires had no parasitics (an inference; the moves themselves are not logged).
The round compared the cells' masters, found no change, marked no net, and so skipped detailed
routing, which left the 20 nets with no wire. The flipped rows of the named cells are not needed
to explain it.

Commit 5f4f3c6 adds to each ECO round every signal net that has no wire after the repair, and
again after the incremental global route, to the nets routed again. The trial's second round run
again with it from the first round's database (6 threads, with the round's hold margin still at
5 ps): 0 changed cells, 20 nets without a wire, 18 kept wires broken on a pin, 38 nets routed
again, 0 nets without a wire after the global route; detailed routing 58 min 32 s with markers
579, 499, 6 and 0. ``signoff run --only routing,lvs,parasitics`` on that database (LVS again
after the round's GDS was streamed anew) passes all three: 0 open nets.

The same count on r12's final stage with r12's 25 changed cells finds 0 nets without a wire, and
the round routes the same 950 nets as before, listed identically.
