r17 Release 1.1 run of 0fbd077
==============================

Commit 0fbd077 was built with ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads, in one uninterrupted run from 02:16 to 06:00 UTC
(3 h 44 min). Over r16 (fcbe866) it changes only the routing stage's last setup repair, which
now keeps a 30 ps margin and sees ``tx_tready`` 40 ps late, so that the transmit path that failed
r16 is repaired on the global routes. runs/signoff.csv in the commit held r16's figures.

``make signoff`` ended with status 2, failing only ``signoff run --release``: SIGNOFF FAIL with
28 checks passed and one failed, setup at SS, by 2.0 ps on the header-check path from
``rx_tdata[24]`` into ``u_rx_ingress.drain_wait`` (2 of 10,588 endpoints, 4.0 ps in all). The
transmit path of r16 now passes (``tx_tready`` is the worst setup path at TT and FF, with
+182.5 ps and +236.8 ps). Every other check passed, among them the record (18 of 18 within 2% of
r16's figures), routing, LVS and parasitics, the clocks and the lock. The ``--record`` run gave
SIGNOFF OPEN, since the slack row of r16 was still in signoff/pending, and wrote runs/signoff.csv.
Every own check passed. Release 1.1 is still not signed off.

Stages
------

.. list-table:: Stages (seconds from each stage's ``seconds`` file)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 473 s
     - 39,533 cells from synthesis, as on r16
   * - tree
     - 599 s
     - 319 hold buffers after the stage's repair; header trim -1.1 ps from its goal
   * - routing
     - 4,416 s
     - skew on the global routes 87.6 -> 54.9 ps (flow's measure), 125 delay cells, 10 moved
       ahead of gates; setup +4.46 ps after the moves and +12.35 ps after the second setup repair
       (103 cells resized, 22 up and 81 Vt swaps, 6 buffers), its worst endpoint
       ``u_rx_ingress.rx_tready`` against the 30 ps margin; 60 hold buffers; overflow 0,
       0 router markers
   * - final
     - 39 s
     - setup at SS +0.1 ps (``rx_tdata[24]`` into ``drain_wait``), hold at FF -1.6 ps
       (1 endpoint), skew 63.1 ps, port skew 37.0 ps (flow's measure)
   * - ECO round 1
     - 136 s and 3,140 s of detailed routing
     - 49 changed cells (16 Vt swaps and 31 hold buffers among them), 5 pin swaps; 21 nets
       without a wire, 1,415 nets routed again, 0 markers; afterwards setup -0.5 ps
   * - ECO round 2
     - 89 s and 2,859 s of detailed routing
     - 15 hold buffers; 20 nets without a wire, 568 nets routed again, 0 markers; afterwards
       setup -0.8 ps at SS and hold +11.7 ps at FF (flow's measure)

Sign-off with the release bars
------------------------------

.. list-table:: ``signoff run --release`` on the second ECO round's database
   :header-rows: 1

   * - Figure
     - release 1.0 (r12)
     - r16
     - r17
   * - setup at SS (func)
     - +19.9 ps
     - -7.6 ps, ``tx_tready`` to ``tx_tdata[64]``
     - -2.0 ps, ``rx_tdata[24]`` to ``drain_wait``, 2 of 10,588 endpoints
   * - hold at FF, TT, SS
     - +9.4, +19.6, +26.5 ps
     - +11.9, +20.1, +26.6 ps
     - +11.7, +19.4, +26.2 ps
   * - core_clk skew, port skew at SS
     - 141.3 ps, 37.7 ps
     - 62.1 ps, 35.8 ps
     - 63.1 ps, 36.8 ps
   * - clock-pin slew at TT
     - 46.1 ps
     - 29.3 ps
     - 30.3 ps
   * - IR drop, VDD and VSS
     - 1.02%, 1.05%
     - 0.70%, 0.75%
     - 0.70%, 0.74%
   * - placed cells, cell area
     - 41,988, 5,632.3 um2
     - 40,771, 5,448.3 um2
     - 40,785, 5,450.2 um2
   * - power in the workload run
     - 73.2 mW
     - 54.7 mW
     - 54.7 mW, of which 38.2 mW in the macros

The failing path, as sign-off reports it at SS::

    0.4700    1.1215 v input external delay           (reference flop's clock at 0.6515)
    0.0256    1.1704 v input2871/Y (BUFx12f_ASAP7_75t_SL)
    ...       (15 SLVT gates: OA21, OR2, AO32, OA211, OA221, MAJ, AO221, OR5, OR4, OR3, OA31)
    0.0281    1.7110 v _68892_/Y (AND2x2_ASAP7_75t_SL)
              1.7111   data arrival time
    0.0008    1.7639 ^ u_rx_ingress.drain_wait$_SDFF_PN0_/CLK
   -0.0350    1.7289   clock uncertainty
    0.0000    1.7289   clock reconvergence pessimism
   -0.0198    1.7091   library setup time
             -0.0020   slack (VIOLATED)

Cause
-----

The path is the header check on the receive bus into ``drain_wait`` and ``rx_tready``, 17 gates
deep, every one of them SLVT already, laid out within about 25 um of each other. At the routing
stage its endpoints were the worst left by the second setup repair (+12.35 ps on the global
routes against a 30 ps margin), so sizing had nothing more to give there. Extraction then took
about 12 ps off. On r16 the same endpoints had been under the transmit path and were not seen.

The port budget costs this path more than a register path. Its launch is the reference flop's
late clock arrival (651.5 ps), and its capture is the early arrival of the header-check registers
(587.7 ps on the flow's report), with the 5% derate on both and no common clock path to give back:
OpenSTA applies no reconvergence credit between an input delay's reference pin and the capturing
register. The header-check registers stand 32.5 ps after the flop mean by sign-off's midway
arrival (``make clock-report``), yet in this setup check they are clocked 63.6 ps before the
reference flop: its late arrival lies 45.8 ps after the mean, and their early arrival 50.2 ps
before their midway one.

Trials after the run
--------------------

Each trial ran in a worktree from r17's own databases, beside the run or after it.

- ECO repair on extracted parasitics. The second round's ``repair_timing`` read -0.5 ps as
  +6.5 ps after twelve iterations without changing a cell, so the rounds' setup repair had no
  effect on this path. A net that the repair touches loses its extracted parasitics, even when
  the move is undone (``est::set_parasitics_src placement`` after ``read_spef`` made no
  difference). ``replace_cell`` keeps them: swapping ``_68892_`` to AND2x4 and back returned
  exactly -0.50 ps. An exact setup pass built on it (each cell of the worst path tries the other
  Vt and drive strengths of its function, kept only if the setup shortfall shrinks and hold keeps
  its margin) found one swap on r17's first-round database, ``input2871`` BUFx12f to BUFx6f,
  taking the path from -0.5 to +0.3 ps (flow's measure). Not routed.
- Header-check registers 40 ps after the mean instead of 30 ps, from r17's placement to the
  global routes (4 threads): the routing stage then added 554 hold buffers where r17 added 60, and
  its second setup repair ended at +2.1 ps. Rejected.
- The header-check registers' tree hung behind the root buffer, to share its delay with the
  reference flop, judged at the tree stage on placement parasitics: the report shows 0.0 ps of
  reconvergence credit on the input path, as above. Setup into ``drain_wait`` and ``rx_tready``
  rose by 3.8 and 6.0 ps against r17's tree stage, which the credit does not explain, and hold
  into them fell by 5.4 and 5.0 ps at FF. Rejected.

- Header-check registers 35 ps after the mean, from r17's placement through the routing stage
  and the final stage (8 threads; a 6-thread run to the global routes gave the same figures).
  The routing stage's balance ended with 84 delay cells (r17: 125), a flop mean of 674.0 ps (r17: 712.9 ps) and a skew
  of 62.2 ps (r17: 54.9 ps) on the global routes, by the flow's measure. Its second setup repair
  ended at +22.3 ps on ``rx_tready`` (r17: +12.35 ps), hold repair added 39 buffers (r17: 60), and
  after the incremental route setup read +16.3 ps and hold +10.9 ps (r17: +13.7 and +14.1 ps).
  ``make clock-report``'s script on those global routes at SS: skew 68.4 ps, header-check
  registers 38.6 ps after the mean, the latest flop ``u_core_reset_sync.q`` 48.6 ps after it
  (r17's global routes: 62.8 ps, 36.4 ps and 44.1 ps; its routed database 63.1 ps, 32.5 ps and
  35.7 ps). Routed and extracted to the final stage (flow's measure at SS): setup +4.3 ps
  (r17: +0.1 ps) on the same path, hold at FF +0.4 ps (r17: -1.6 ps), but skew 84.0 ps (r17:
  63.1 ps) and ``u_tx_egress.tx_tdata[50]`` 57.7 ps from the mean (r17: 37.0 ps), against the
  70 ps target and the 58.8 ps limit. The routing stage's balance left the transmit registers late
  and the mean 34.5 ps earlier. Rejected; the flow keeps 30 ps.

Own checks and views
--------------------

Inside ``make signoff``: ``make checks`` passed every check (gated share 99.6% of 4,758 flops,
SLVT 13.6% of 40,785 cells, scan shift, reset-x, CRC buffer, macro clock idle), the clock slew
check passed at every corner in both modes, and the floorplan check on the second round passed
with 0 failures. After it, in the same clone on the same database: ``make power`` (full load
16.295 mW, partial 42.3% on each of the three seeds, idle 3.0% on each), ``make clock-report``,
``make views`` and ``make check-views`` (PASSED: 0 failures).

``make clock-report`` at SS, sign-off's midway arrival::

    core_clk at slow: flop mean 605.7 ps (macros left out), flop skew 63.1 ps
      port registers          320   586.9   605.9   642.4    55.5     +0.2    +36.8  u_tx_egress.tx_tdata[50]
        header-check registers  6   637.8   638.1   638.3     0.5    +32.5    +32.7  u_rx_ingress.rx_tready
      macro clock pins         18   565.5   592.3   625.8    60.4    -13.4    -40.2  (a write clock)
    hold buffers at slow: 1066, 84.3 ps each on average, on the worst hold paths of 938 endpoints

The 20 hold buffers that the report's older wording calls without arrival sit on receive-data
inputs: at SS, ``report_checks`` gives the one on ``rx_tdata[52]`` 82.9 ps of hold slack, while
the arrival property at its input reads INF (checked on r16's second round).

.. figure:: img/r17_eco2_small.png

   Second ECO round of r17, drawn by
   ``flow/layout_picture.py eco2.gds r17_eco2_small.png 640 416``.

Release 1.1 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12)
     - target
     - r17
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
     - 63.1 ps (met)
   * - port registers from the mean at SS
     - 37.7 ps
     - at most 45 ps
     - 36.8 ps (met)
   * - hold buffers in the netlist
     - 3,178
     - at most 2,118
     - 1,066 (met)
   * - setup at SS, hold at FF in sign-off
     - +19.9 ps, +9.4 ps
     - at least +15 ps, +8 ps
     - -2.0 ps (missed), +11.7 ps (met)
   * - clock-pin slew at TT, IR drop, cells
     - 46.1 ps, 1.05%, 41,988
     - at most 55 ps, 1.10%, 41,988
     - 30.3 ps, 0.74%, 40,785 (met)

Not run
-------

No second release run fits in the session after this one. The exact setup pass was judged only on
the extraction of r17's first round and is not routed. The ECO rounds were not run on the 35 ps
trial.
