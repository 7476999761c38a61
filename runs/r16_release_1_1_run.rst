r16 Release 1.1 run of fcbe866
==============================

Release 1.1 was built with ``make signoff`` in a fresh clone of commit fcbe866, with an empty
build folder and the locked limits beside it, on 8 threads, in one uninterrupted run: every stage
from synthesis, both ECO rounds, ``signoff run --release``, the ``--record`` run and the own
checks. It started at 20:58 and ended at 01:06 UTC (4 h 7 min). Over r15's trial the
commit adds three things: each ECO round routes again every net that has no wire after its repair
(the cause of r15's 20 open nets), the second ECO round holds a 12 ps hold margin, and the
routing stage repairs setup again after moving delay cells ahead of tight gates. runs/signoff.csv
in the commit held the figures of r15's trial, written by sign-off's ``--record`` run.

``make signoff`` ended with status 1: ``signoff run --release`` gave SIGNOFF FAIL with 28 checks
passed and one failed, setup at SS, by 7.6 ps on the input-port path from ``tx_tready`` to the
transmit data registers. Every other check passed, among them routing, LVS and parasitics (0 open
nets), the record (18 of 18 figures within 2% of r15's trial), the clocks and the lock. Every own
check passed. So release 1.1 is not signed off; release 1.0 (commit 78ad0b8) stays the
signed-off release.

Stages
------

.. list-table:: Stages (seconds from each stage's ``seconds`` file)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 517 s
     - 39,533 cells from synthesis, as on r14 and r15
   * - tree
     - 628 s
     - at SS on placement parasitics (``make clock-report``): skew 45.1 ps, header-check
       registers 26.2 ps after the mean; 367 hold buffers after the stage's repair
   * - routing
     - 5,206 s
     - skew on the global routes 87.6 -> 54.9 ps (flow's measure), 125 delay cells, 10 moved
       ahead of gates; setup 4.46 ps after the moves, 12.36 ps after the second setup repair
       (9 cells resized, 1 up and 8 VT swaps), 13.8 ps after hold repair (60 hold buffers) and the
       incremental route; overflow 0, 0 router markers, 0 antenna violations
   * - final
     - 30 s
     - 40,731 cells, 5,444.0 um2, 53.8%; setup at SS -1.2 ps (2 endpoints), hold at FF
       +0.5 ps, skew 62.6 ps, port skew 35.8 ps (flow's measure)
   * - ECO round 1
     - 188 s and 3,410 s of detailed routing
     - 85 cells changed: 60 resized (4 up, 56 VT swaps), 23 hold buffers; 16 pin swaps; 30
       nets without a wire after the repair, 20 kept wires broken on a pin, 2,248 nets routed
       again; markers 5,758 in the first pass, 0 at the end
   * - ECO round 2
     - 93 s and 2,922 s of detailed routing
     - setup +1.9 ps and hold +8.85 ps on round 1's parasitics (flow's measure); 14 hold
       buffers, 2 pin swaps; 20 nets without a wire, 17 broken on a pin, 548 nets routed again;
       0 markers. Afterwards setup -8.0 ps at SS and hold +11.9 ps at FF (flow's measure)

The routing stage repeats r15's trial to the delay cells moved ahead of gates, figure for figure,
although the trial's tree stage ran on 4 threads and this one on 8.

Sign-off with the release bars
------------------------------

.. list-table:: ``signoff run --release`` on the second ECO round's database
   :header-rows: 1

   * - Figure
     - release 1.0 (r12)
     - r15 trial
     - r16
   * - setup at SS (func)
     - +19.9 ps
     - +11.6 ps
     - -7.6 ps, ``tx_tready`` to ``tx_tdata[64]``, 2 of 10,588 endpoints
   * - hold at FF, TT, SS
     - +9.4, +19.6, +26.5 ps
     - +6.5 ps at FF
     - +11.9, +20.1, +26.6 ps
   * - core_clk skew, port skew at SS
     - 141.3 ps, 37.7 ps
     - 62.5 ps, 37.7 ps
     - 62.1 ps, 35.8 ps
   * - clock-pin slew at TT
     - 46.1 ps
     - 28.7 ps
     - 29.3 ps
   * - IR drop, VDD and VSS
     - 1.02%, 1.05%
     - not read
     - 0.70%, 0.75%
   * - placed cells, cell area
     - 41,988, 5,632.3 um2
     - 40,766, 5,447.9 um2
     - 40,771, 5,448.3 um2
   * - power in the workload run
     - 73.2 mW
     - 54.7 mW
     - 54.7 mW, of which 38.2 mW in the macros
   * - open nets (routing, LVS)
     - 0
     - 20
     - 0

The failing path, as sign-off reports it at SS::

    0.5900    1.2419 v input external delay           (reference flop's clock at 0.6519)
    0.0336    1.2775 v input2982/Y (HB1xp67_ASAP7_75t_SL)
    0.0350    1.3125 v wire3157/Y (BUFx3_ASAP7_75t_SL)
    0.0408    1.3533 v wire3156/Y (BUFx3_ASAP7_75t_L)
    0.0468    1.4001 v _61977_/Y (OR2x4_ASAP7_75t_SL)
    0.0408    1.4409 v place2669/Y (BUFx10_ASAP7_75t_L)     46 loads
    0.1550    1.5959 v _62412_/Y (OA211x2_ASAP7_75t_SL)     25.94 fF
    0.0985    1.6944 v _62413_/Y (AO21x1_ASAP7_75t_R)
              1.6945   data arrival time
              1.6869   data required time (clock at 1.7425, 35 ps uncertainty, 20.6 ps setup)
             -0.0076   slack (VIOLATED)

On r15's trial the same path had +11.6 ps: the same capture clock (1.7433) and the same load on
``_62412_`` (25.96 fF), but ``wire3156`` was an SLVT cell (34.6 ps against 40.8 ps here) and
``_62412_`` took 142.8 ps against 155.0 ps, with its input on another pin after the rounds' pin
swaps. At the routing stage the global-route estimate put the transmit data registers at
+17.2 ps and more, over the 15 ps margin, so neither setup repair there touched them; the ECO
rounds resize and swap pins but do not buffer, and no size of OA211 is larger than x2. The long
wire from ``_62412_`` to ``_62413_`` is what a buffer would shorten.

The ``--record`` run that follows gave the same verdict (27 checks passed, slack failed, record
not compared) and wrote runs/signoff.csv: setup -7.6 ps, hold +11.9 ps, cell area 5,448.3 um2,
power 54.7 mW, wire length 353,519 um; the other figures did not change. The file is committed
with this record.

Own checks and views
--------------------

Inside ``make signoff``: ``make checks`` passed every check (power share: idle 3.0%, partial
42.3% of 16.288 mW at full load; gated share 99.6% of 4,758 flops; SLVT 13.6%; 9 of 9 chains
shift, core_clk chains 587 to 588 flops; reset-x; CRC buffer 2,304 words, 0 mismatches; macro
clock idle: 0 toggles at the 18 macro clock pins in all three idle windows), the clock slew check
passed at every corner in both modes (worst sink 35.2 ps at SS, 29.3 ps at TT), and the
floorplan check on the second round passed with 0 failures.

After it, in the same clone on the same database: ``make power`` (full load 16.290 mW, partial
42.3% on each of the three seeds, idle 3.0% on each), ``make clock-report`` (below), ``make
views`` (15 views and their README) and ``make check-views`` (PASSED: 0 failures).

``make clock-report`` at SS, sign-off's midway arrival::

    core_clk at slow: flop mean 606.3 ps (macros left out), flop skew 62.1 ps
      port registers          320   585.7   604.6   642.1    56.3     -1.8    +35.8  u_tx_egress.tx_tdata[50]
        header-check registers  6   637.0   637.2   637.4     0.4    +30.8    +31.1  u_rx_ingress.e0_hold
      macro clock pins         18   565.5   592.9   627.1    61.6    -13.5    -40.9  (a write clock)
    hold buffers at slow: 1058, 84.0 ps each on average, on the worst hold paths of 931 endpoints
      20 hold buffers have no arrival at this corner

The 20 hold buffers with no arrival at SS were also on r15's trial; they are not the open nets
of r15, which this run does not have, and were not looked into.

.. figure:: img/r16_eco2_small.png

   Second ECO round of r16, drawn by
   ``flow/layout_picture.py eco2.gds r16_eco2_small.png 640 416``.

Release 1.1 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12)
     - target
     - r16
   * - partial-load share, three seeds
     - 44.5%
     - at most 43.0%
     - 42.3%, 42.3%, 42.3% (met)
   * - idle share, three seeds
     - 5.8%
     - at most 4.0%
     - 3.0%, 3.0%, 3.0% (met)
   * - core_clk skew over the flops at SS
     - 141.3 ps
     - at most 70 ps
     - 62.1 ps (met)
   * - port registers from the mean at SS
     - 37.7 ps
     - at most 45 ps
     - 35.8 ps (met)
   * - hold buffers in the netlist
     - 3,178
     - at most 2,118
     - 1,058 (met)
   * - setup at SS, hold at FF in sign-off
     - +19.9 ps, +9.4 ps
     - at least +15 ps, +8 ps
     - -7.6 ps (missed), +11.9 ps (met)
   * - clock-pin slew at TT, IR drop, cells
     - 46.1 ps, 1.05%, 41,988
     - at most 55 ps, 1.10%, 41,988
     - 29.3 ps, 0.75%, 40,771 (met)
   * - nets routed by an ECO round for r12's 25 changed cells
     - 5,519
     - under 1,000, 0 markers
     - 950 nets, 0 markers (r12's final stage, this commit's ECO script, below)

ECO round on r12's final stage
------------------------------

The first ECO round of this commit's script, from r12's final stage in a worktree (4 threads,
beside the release run): 25 changed cells as in r12, 0 nets without a wire, 22 kept wires broken
on a pin, 950 nets routed again, the same list as the earlier trial's; detailed routing 1 h 56 min
with markers 3,369, 1,172, 1,088, 4, 4 and 0; no DRT-1231; the stage ended with status 0 (7,299 s
for the routing script). The earlier trial's routing session had exited 1 after an edit of its
script; this one ends cleanly.

Not run
-------

No second release run: a run takes about 4 h. The setup miss is not fixed in this record.

Routing-stage trial after the run
---------------------------------

The failing path's cells, read on the databases of the run: ``tx_tready`` enters at the east
edge (x = 178.9 um), ``_61977_`` and ``place2669`` stand near x = 96 um, ``_62412_`` at
x = 108.0 um and ``_62413_``, beside the register, at x = 178.0 um. So the path crosses the block
twice, and its last net runs about 70 um from an OA211x2 to an AO21x1.

In the release clone after the run, the routing stage of fcbe866 ran again from r16's tree stage
(8 threads) to the point ahead of detailed routing, with the setup repair after the enable moves
at a 30 ps margin instead of 15 ps. It repeats r16 up to that repair, which then resized 93 cells
(18 up, 75 VT swaps) and added 6 buffers, where r16's resized 9; ``_62413_`` became an SLVT
cell (67.7 ps on the global routes, against 98.5 ps at sign-off on r16). The path read +52.8 ps
on the global routes, and the paths under 30 ps after it were ``rx_tready`` (+13.7 ps),
``drain_wait`` (+14.1 ps) and four others, none into the transmit registers. Hold repair then added
the same 60 buffers as r16. The trial was not routed. Commit 2a17dcf puts the 30 ps margin into
the flow.

On r16's second round, with extracted parasitics and scan enable held at 0, the flow's measure
finds 4 endpoints under 15 ps of setup at SS, 21 under 25 ps and 36 under 30 ps. On the same
database and parasitics, ``_62413_`` swapped to its SLVT cell, the one change that the trial made
on this path, takes the path from -8.0 to +9.8 ps (flow's measure, which read -8.0 against
sign-off's -7.6). So the global routes read this path about 40 ps better than the extraction with
the same cells (+52.8 against about +10 ps), and the 30 ps margin alone is likely not enough for
the +15 ps bar. Most of the gap is in the data path (404 ps on the global routes against about
435 ps extracted), the rest in the clock arrivals.

A second trial, the same way, with the commit after 2a17dcf: during that repair ``tx_tready``'s
input delay is 630 ps instead of the SDC's 590 ps, with the SDC's own reference, and 590 ps is put
back after it. The repair resized 103 cells (22 up, 81 VT swaps), among them every buffer and gate
of the path but ``_62412_``: ``input2982`` BUFx2 SLVT, ``wire3157`` BUFx6f, ``wire3156`` BUFx4f,
``_61977_`` OR2x6 and ``place2669`` BUFx10, all SLVT, and ``_62413_`` SLVT. The path read
+95.0 ps on the global routes at the SDC's 590 ps (data path 361.7 ps, against 403.9 ps in the
first trial), the same six other paths stayed under 30 ps, and hold repair again added 60
buffers. It was not routed. If the 40 ps gap holds, the path would extract at about +50 ps.

Next
----

A release run of 2a17dcf, started at the beginning of a session. The setup path from
``tx_tready`` needs about 23 ps for the +15 ps bar. The trial above puts it at +52.8 ps on the
global routes, but the same cells on r16's extraction give about +10 ps. The second trial's
over-constraint of ``tx_tready`` during the routing stage's last setup repair is in the flow
(HEAD); the next release run shows whether it holds through routing and the ECO rounds. The long
net from ``_62412_`` is still unbuffered; a buffer there, or the two cells closer, would be the
structural fix.
