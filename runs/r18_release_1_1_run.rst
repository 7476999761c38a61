r18 Release 1.1 run of 0847ead
==============================

Commit 0847ead was built with ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads, in one uninterrupted run from 10:05 to 13:50 UTC
(3 h 45 min). Over r17 (0fbd077) it changes the clock tree's balancing (commit 0847ead) and adds the
ECO rounds' exact setup pass (commit 9a07ba7). runs/signoff.csv in the commit held r17's figures.

``make signoff`` ended with status 2, failing only sign-off's slack check: ``signoff run
--release`` gave SIGNOFF FAIL with 28 checks passed and setup at SS failed by 1.4 ps on the header
check, from ``rx_tdata[27]`` into ``u_rx_ingress.drain_wait`` (2 of 10,588 endpoints, 2.3 ps in
all). Every other check passed, among them the record (18 of 18 within 2% of r17's figures),
routing, LVS, parasitics, the clocks and the lock. The ``--record`` run gave SIGNOFF FAIL on the
same slack (27 passed; the record is not compared when it writes) and wrote runs/signoff.csv
(committed). Every own check passed. Release 1.1 is still not signed off.

What changed
------------

- Each balancing of the tree stage and the routing stage takes as a level's goal its latest child
  without that child's own delay cells, and takes several cells out of a chain in one round where
  it runs late. Before, the goal was the latest child with its chain and cells only came in: every
  core_clk flop of r17's tree stage had at least three delay cells on its clock path (207 ps on
  average), and r17's routing stage added 125 more.
- The transmit data registers' gate (``u_tx_egress.u_out_gate``) is set 30 ps after its sibling
  subtrees. Those registers take the macros' 256-bit read path, which r17 passed by 21.9 ps only
  because routing had left them 36.8 ps after the mean.
- The tree stage's header trim takes a short cell out of the header-check registers' chain, or
  puts one in, where no master brings them within 8.5 ps of their goal.
- Each ECO round runs the exact setup pass (commit 9a07ba7) ahead of ``repair_timing``.

Stages
------

.. list-table:: Stages (seconds from each stage's ``seconds`` file)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 510 s
     - 39,533 cells from synthesis, as on r17
   * - tree
     - 477 s
     - 192 hold buffers after the stage's repair (r17: 319); header trim -0.9 ps from its goal;
       mean latency at SS 539.7 ps midway (r17: 581.2 ps), skew 50.6 ps (r17: 45.1 ps)
   * - routing
     - 4,963 s
     - skew on the global routes 101.4 -> 69.5 ps (flow's measure; r17: 87.6 -> 54.9 ps), flop
       mean 599.3 ps (r17: 712.9 ps), 8 delay cells added (r17: 125), none moved ahead of gates;
       second setup repair ended at -24.5 ps on ``drain_wait`` in the flow's measure; 57 hold
       buffers; overflow 0, 0 router markers
   * - final
     - 50 s
     - setup at SS -11.5 ps (``rx_tdata[28]`` into ``drain_wait``), hold at FF -10.8 ps
       (7 endpoints, the undo macro's inputs), skew 60.7 ps, port skew 33.0 ps, 40,006 cells
       (flow's measure)
   * - ECO round 1
     - 384 s and 2,945 s of detailed routing
     - exact setup pass 6 swaps, all on input buffers, -11.5 -> -1.8 ps; then ``repair_timing``
       resized 40 cells (11 up, 29 Vt swaps) and hold repair added 66 buffers; 104 changed
       cells, 2,430 nets routed again, 0 markers; afterwards setup -10.2 ps on ``rx_tdata[27]``
       into ``drain_wait``, through two buffers that the routing stage had put in
   * - ECO round 2
     - 157 s and 2,175 s of detailed routing
     - exact setup pass 3 swaps, -10.2 -> -3.9 ps; 26 hold buffers; 29 changed cells, 828 nets
       routed again, 0 markers; afterwards setup -0.3 ps at SS and hold +11.3 ps at FF (flow's
       measure)

Sign-off with the release bars
------------------------------

.. list-table:: ``signoff run --release`` on the second ECO round's database
   :header-rows: 1

   * - Figure
     - release 1.0 (r12)
     - r17
     - r18
   * - setup at SS (func)
     - +19.9 ps
     - -2.0 ps, ``rx_tdata[24]`` to ``drain_wait``
     - -1.4 ps, ``rx_tdata[27]`` to ``drain_wait``, 2 of 10,588 endpoints, 2.3 ps in all
   * - setup at TT, FF
     - not in r12's record
     - +182.5, +236.8 ps
     - +170.1, +225.5 ps (``tx_tready`` to ``tx_tdata[66]``)
   * - hold at FF, TT, SS
     - +9.4, +19.6, +26.5 ps
     - +11.7, +19.4, +26.2 ps
     - +10.5, +17.7, +18.4 ps
   * - port skew at SS
     - 37.7 ps
     - 36.8 ps
     - 33.2 ps
   * - clock-pin slew at TT
     - 46.1 ps
     - 30.3 ps
     - 30.9 ps
   * - IR drop, VDD and VSS
     - 1.02%, 1.05%
     - 0.70%, 0.74%
     - 0.68%, 0.73%
   * - cell area
     - 5,632.3 um2
     - 5,450.2 um2
     - 5,386.5 um2
   * - power in the workload run
     - 73.2 mW
     - 54.7 mW
     - 54.4 mW

The failing path, as sign-off reports it at SS::

    0.0001    0.5562 ^ u_context_table.g_queue_entry[8].entry_context[3]$_DFF_P_/CLK  (reference)
    0.4700    1.0262 v input external delay
    0.0194    1.0526 v input2874/Y (BUFx6f_ASAP7_75t_SL)
    ...       (BUFx12f, XNOR2, two BUFx6f put in by the routing stage's repair, XNOR2, then 14
               SLVT gates: OA211, OA22, OA221, OR2, AO221, OA211, MAJ, OA211, OA21, AO21, OR4, OR3,
               OA31, AND2)
              1.6204   data arrival time
    0.0008    1.6738 ^ u_rx_ingress.drain_wait$_SDFF_PN0_/CLK
   -0.0350    1.6388   clock uncertainty
    0.0000    1.6388   clock reconvergence pessimism
   -0.0198    1.6191   library setup time
             -0.0014   slack (VIOLATED)

Cause
-----

The balancing did what it was for: the reference flop's late clock arrival fell from 651.5 ps
(r17) to 556.2 ps, and the header-check registers' early arrival from 587.9 to 497.8 ps. But the
distance between them, which the port budget pays, shrank by 5.2 ps only (63.6 to 58.4 ps), and
the data path came out 4.6 ps longer on another bit of the same check (594.2 against 589.6 ps from
the input delay to the register). The header check compares several receive-data bits, each
about 17 gates deep, so a repair that shortens one bit's path leaves the next one worst:
``rx_tdata[28]`` at the final stage, ``rx_tdata[27]`` after the first ECO round.

Two parts of the flow left time on this path:

- The routing stage reads the SDC before it routes, so the input delays keep the reference flop
  that was nearest the mean on placement parasitics, while the balancing on the global routes then
  moves the flops. Its repair therefore sees the header check with a launch that sign-off does not
  use: +13.7 ps on r17's global routes where a fresh session that read the SDC after them gave
  -6.3 ps, and -24.3 ps on this run's where that session gave -6.2 ps.
- The ECO rounds' exact setup pass gains on extracted parasitics (-11.5 to -1.8 ps in round 1),
  but ``repair_timing`` and hold repair after it, which do not see the extracted parasitics of the
  nets they touch, took round 1 back to -10.2 ps after routing. The pass stops after six swaps:
  run without that limit on this run's final stage (a worktree, 4 threads), it made 12 swaps and
  stopped at +0.25 ps, with only input buffers and three other gates of the path swapped.

Every other figure of the run moved as the change meant: the tree stage's hold buffers fell from
319 to 192, the routing stage added 8 delay cells where r17 added 125, and the transmit data
registers' read path from the macros has +41.8 ps at SS (r17: +21.9 ps). After the header check,
the worst setup endpoint at SS is a lane register, ``small_mantissa[0]`` of lane pair 1's lane 1,
at +14.7 ps.

Trials before the run
---------------------

Each trial ran in a worktree on r17's placement (the same synthesis and placement as this run),
through the tree stage and the routing stage's global routes, on 8 threads unless named.

The routing stage reads the SDC before it routes, so its port budgets keep the reference flop
that was nearest the mean on placement parasitics, while its balancing then moves the flops:
r17's mean rose by 63.9 ps there. The flow's figures on the global routes below are therefore
given beside a second measure, a fresh global route of the saved database in a session that
reads the SDC after the global-route parasitics. That fresh route is not the flow's own, and on
one trial it put a lane register 99 ps below the flow's figure, so neither measure decides; the
run below is the test.

.. list-table:: Trials on r17's placement (SS, late arrivals as the flow measures them unless named)
   :header-rows: 1

   * - Trial
     - tree stage
     - global routes, flow's measure
     - fresh global route, SDC read after it
   * - r17 (0fbd077)
     - mean 626.0 ps late, 581.2 ps midway; skew 45.1 ps; 319 hold buffers; setup +2.3 ps
     - skew 54.9 ps, mean 712.9 ps; 125 delay cells added; 60 hold buffers; setup +13.7 ps
     - header check -6.3 ps (sign-off: -2.0 ps)
   * - A: goal without the child's own chain
     - mean 591.5 ps late, 548.9 ps midway; skew 59.4 ps; 157 hold buffers; the header trim
       left the header-check registers 10.8 ps late (36.5 ps after the mean)
     - skew 67.6 ps, mean 613.1 ps; 17 cells added; 386 hold buffers; setup +15.8 ps
     - header check +5.5 ps; transmit data register -3.3 ps
   * - B: A with the header trim adding or taking out a cell (tree stage on 6 threads)
     - trim 0.8 ps from its goal; skew 48.4 ps; header-check registers 25.5 ps after the mean
     - skew 74.7 ps, mean 625.9 ps; 31 cells added; 12 hold buffers; setup +6.2 ps
     - header check +5.7 ps; ``tx_tdata[83]`` from a macro's read port -14.0 ps
   * - C: B with the transmit gate's goal at the other flops' mean plus 30 ps
     - first balancing left that gate 80.5 ps from its goal; skew 61.3 ps; 309 hold buffers
     - skew 60.8 ps; 378 hold buffers; setup -16.2 ps (header check)
     - a lane register -25.0 ps, header check -10.0 ps; rejected
   * - D: B with the transmit gate 30 ps after its siblings (commit 0847ead)
     - mean 539.7 ps midway; skew 50.6 ps; header-check registers +29.5 ps, transmit data
       registers +29.2 ps; 192 hold buffers; setup +2.5 ps
     - skew 69.5 ps, mean 599.3 ps; 8 cells added; 57 hold buffers; setup -24.3 ps (header check)
     - a lane register -102.9 ps, ``tx_tdata[38]`` -21.9 ps, header check -6.2 ps

Trial B's tree stage stopped with an error on its last lines, after its script was edited while
it ran (a comment), having written its database; the later stages ran on that database.

Own checks and views
--------------------

Inside ``make signoff``: ``make checks`` passed every check (power share: idle 2.9%, partial
42.0% of 16.054 mW; gated share 99.6% of 4,758 flops; SLVT 13.7% of 40,099 cells; scan shift, 9
chains of 587 to 588 and 57 flops; reset-x; CRC buffer; macro clock idle 0, 0 and 0 toggles), the
clock slew check passed at every corner in both modes, and the floorplan check on the second round
passed with 0 failures. After it, in the same clone on the same database: ``make power`` (full
load 16.054 mW, partial 42.0%, 42.1% and 42.0% on the three seeds, idle 2.9% on each),
``make clock-report``, ``make views`` and ``make check-views`` (PASSED: 0 failures).

``make clock-report`` at SS, sign-off's midway arrival::

    core_clk at slow: flop mean 513.5 ps (macros left out), flop skew 61.1 ps
      port registers          320   499.2   521.0   546.7    47.6     +7.4    +33.2  u_core_reset_sync.q
        header-check registers  6   539.6   540.0   540.2     0.5    +26.4    +26.6  u_rx_ingress.rx_tready
      macro clock pins         18   474.3   501.3   525.4    51.1    -12.3    -39.3  (a write clock)
    hold buffers at slow: 756, 84.7 ps each on average, on the worst hold paths of 730 endpoints

.. figure:: img/r18_eco2_small.png

   Second ECO round of r18, drawn by
   ``flow/layout_picture.py eco2.gds r18_eco2_small.png 640 416``.

Release 1.1 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12)
     - target
     - r17
     - r18
   * - partial-load share, three seeds
     - 44.5%
     - at most 43.0%
     - 42.3%, 42.3%, 42.3%
     - 42.0%, 42.1%, 42.0% (met)
   * - idle share, three seeds
     - 5.8%
     - at most 4.0%
     - 3.0%, 3.0%, 3.0%
     - 2.9%, 2.9%, 2.9% (met)
   * - core_clk skew over the flops at SS
     - 141.3 ps
     - at most 70 ps
     - 63.1 ps
     - 61.1 ps (met)
   * - port registers from the mean at SS
     - 37.7 ps
     - at most 45 ps
     - 36.8 ps
     - 33.2 ps (met)
   * - hold buffers in the netlist
     - 3,178
     - at most 2,118
     - 1,066
     - 756 (met)
   * - setup at SS, hold at FF in sign-off
     - +19.9 ps, +9.4 ps
     - at least +15 ps, +8 ps
     - -2.0 ps, +11.7 ps
     - -1.4 ps (missed), +10.5 ps (met)
   * - clock-pin slew at TT, IR drop, cells
     - 46.1 ps, 1.05%, 41,988
     - at most 55 ps, 1.10%, 41,988
     - 30.3 ps, 0.74%, 40,785
     - 30.9 ps, 0.73%, 40,099 (met)

Not run
-------

No second release run fits in the session after this one. A detailed route of trial D on 6
threads was stopped after two of its iterations, to give this run the cores. The exact setup pass
without its six-swap limit was run only on this run's final stage, not routed. The two faults
named under Cause (the routing stage's reference flop, and the ECO's repair after the exact pass)
are not fixed.
