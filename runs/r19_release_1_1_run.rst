r19 Release 1.1 run of 70cae98
==============================

Commit 70cae98 was built with ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads, in one uninterrupted run from 14:58 to 17:59 UTC
(3 h 1 min). Over r18 (0847ead) it changes only the ECO rounds' exact setup pass (flow/eco.tcl).
runs/signoff.csv in the commit held r18's figures.

``make signoff`` ended with status 0. ``signoff run --release`` gave **SIGNOFF PASS** with 29
checks passed and none open, the record and the lock among them. Frozen, antenna, rebuilt,
levels and faults were not applicable. The ``--record`` run gave SIGNOFF PASS with 28 checks passed and wrote
runs/signoff.csv (committed). Every own check passed. After it, in the same clone on the same
database, ``make power``, ``make clock-report``, ``make views`` and ``make check-views`` passed.
This is release 1.1.

What changed
------------

The ECO rounds' exact setup pass (commit 70cae98):

- On the worst path it also tries the capture register's own clock delay cells: the three
  ``clkdelay_*`` cells nearest the register with at most 16 flops behind them. Each of these tries
  the buffers and delay cells BUFx2 to BUFx6f and HB1xp67 to HB4xp67 at each Vt. A swap stays
  only if it shortens the setup shortfall, the flops behind the cell keep 10 ps of hold (or what
  they had), and the port registers among them stay within 42 ps of the flops' mean late arrival.
  Release 1.1's bound on port registers is 45 ps, measured midway between early and late.
- It takes the worst path by ``-sort_by_slack``, and reads the path's objects before any swap.
- It runs up to 20 rounds (6 before).
- The cells of the paths it timed are ``dont_touch`` while ``repair_timing`` and hold repair run.
  Those commands time the nets of the cells they touch on the placement estimate: on r18's first
  round they took the header check from -1.8 ps after the pass to -10.2 ps after routing.

Every stage up to the first ECO round is the same as r18's. The synthesis, placement, tree,
routing and final databases were compared with r18's, and their checksums are equal. So the ECO
rounds start from setup at SS -11.5 ps on the header check, as on r18.

Stages
------

.. list-table:: Stages (seconds from each stage's ``seconds`` file)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 431 s
     - the same databases as r18
   * - tree
     - 406 s
     - the same database as r18
   * - routing
     - 3,627 s
     - the same database as r18, with overflow 0 and 0 router markers
   * - final
     - 27 s
     - setup at SS -11.5 ps (``rx_tdata[28]`` into ``drain_wait``), hold at FF -10.8 ps, 40,006
       cells (flow's measure)
   * - ECO round 1
     - 508 s and 2,259 s of detailed routing
     - exact setup pass: 13 swaps, -11.5 -> +5.9 ps. Twelve were on the data path, mostly input
       buffers and buffers that the routing stage had put in. One was on the clock: the header
       chain's ``clkdelay_428`` went from BUFx6f_L to BUFx3_R, which put the latest of its 7 port
       registers 41.6 ps after the mean (late arrival) with 15.0 ps of hold. 16 cells were kept
       from ``repair_timing``, which then resized 47 cells. Hold repair added 66 buffers. 121
       changed cells, 2,631 nets routed again, 0 markers. After routing: setup +1.5 ps, hold +9.6
       ps (flow's measure).
   * - ECO round 2
     - 277 s and 2,069 s of detailed routing
     - exact setup pass: 4 swaps on the data path, +1.5 -> +4.3 ps, no clock swap. 20 cells were
       kept, ``repair_timing`` made 1 pin swap and hold repair added 29 buffers. 32 changed cells, 900 nets
       routed again, 0 markers. After routing: setup +6.0 ps at SS and hold +8.4 ps at FF (flow's
       measure)

The first round's routing took 4.4 ps from the header check (+5.9 ps before routing, +1.5 ps
after). The second round's pass and routing gave back 4.5 ps.

Sign-off with the release bars
------------------------------

.. list-table:: ``signoff run --release`` on the second ECO round's database
   :header-rows: 1

   * - Figure
     - release 1.0 (r12)
     - r18
     - r19
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS, 29 checks passed
   * - setup at SS (func)
     - +19.9 ps
     - -1.4 ps, ``rx_tdata[27]`` to ``drain_wait``
     - +6.5 ps
   * - setup at TT, FF
     - not in r12's record
     - +170.1, +225.5 ps
     - +169.0, +225.7 ps
   * - hold at FF, TT, SS
     - +9.4, +19.6, +26.5 ps
     - +10.5, +17.7, +18.4 ps
     - +8.4, +16.7, +19.1 ps
   * - port skew at SS
     - 37.7 ps
     - 33.2 ps
     - 38.4 ps at ``u_core_reset_sync.q`` (limit 58.8 ps)
   * - clock skew at SS (sign-off's figure)
     - not in r12's record
     - not recorded
     - 66.4 ps
   * - clock-pin slew at TT
     - 46.1 ps
     - 30.9 ps
     - 30.9 ps
   * - IR drop, VDD and VSS
     - 1.02%, 1.05%
     - 0.68%, 0.73%
     - 0.69%, 0.73%
   * - cells, cell area
     - 41,988, 5,632.3 um2
     - 40,099, 5,386.5 um2
     - 40,102, 5,386.5 um2
   * - power in the workload run
     - 73.2 mW
     - 54.4 mW
     - 54.4 mW
   * - mutants, control mutants
     - 30 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 14, 98, 105, as before)

The worst setup path at SS, as the flow's timing report on the second round gives it (+6.0 ps, and
+6.5 ps in sign-off)::

    555.9 ^ u_rx_ingress.e0_data[111]$_DFF_P_/CLK   (reference)
   1025.9 v input external delay
   1052.4 v input2874/Y (BUFx6f_ASAP7_75t_SL)
    ...     BUFx12f, XNOR2, two BUFx6f, XNOR2, then 14 SLVT gates
   1618.0   data arrival time, u_rx_ingress.drain_wait$_SDFF_PN0_/D
   1678.7 ^ u_rx_ingress.drain_wait$_SDFF_PN0_/CLK, through clkdelay_428 (BUFx3_ASAP7_75t_R)
   1623.9   data required time
      6.0   slack (MET)

Setup at SS is +6.5 ps in sign-off, under release 1.1's +15 ps. That bar stays listed in
signoff/pending with this run's figure. The cause is r18's: the header check is about 17 gates
deep on each of several receive-data bits. Its port budget pays the derate on about 550 ps of
clock latency at both the reference flop and the header-check registers, and an input delay's
reference pin gives no common-path credit. The clock swap moved the header-check registers
5.2 ps later (midway measure, +26.4 to +31.6 ps from the mean). The swaps on the data path gave
the rest.

Hold at FF is +8.4 ps, just over release 1.1's +8 ps (r18: +10.5 ps).

Own checks and views
--------------------

Inside ``make signoff``:

- ``make checks`` passed every check. Power share gave idle 2.8% and partial 42.0% of 16.053 mW,
  gated share 99.6% of 4,758 flops, SLVT share 13.7% of 40,102 cells, scan shift 9 chains of 587
  to 588 and 57 flops, and macro clock idle 0, 0 and 0 toggles. Reset-x and the CRC buffer check
  passed.
- The clock slew check passed at every corner in both modes (worst sink 36.7 ps at SS, 30.9 ps at
  TT).
- The floorplan check on the second round passed with 0 failures.

After it, in the same clone on the same database:

- ``make power``: full load 16.053 mW, partial 42.0%, 42.1% and 42.0% on the three seeds, idle
  2.8% on each.
- ``make clock-report``.
- ``make views`` and ``make check-views`` (PASSED: 0 failures).

``make clock-report`` at SS, sign-off's midway arrival::

    core_clk at slow: flop mean 513.6 ps (macros left out), flop skew 66.4 ps
      port registers          320   499.0   520.9   552.0    52.9     +7.2    +38.4  u_core_reset_sync.q
        header-check registers  6   544.9   545.2   545.4     0.5    +31.6    +31.8  u_rx_ingress.rx_tready
      macro clock pins         18   474.4   501.4   525.5    51.1    -12.2    -39.2  (a write clock)
    hold buffers at slow: 759, 84.7 ps each on average, on the worst hold paths of 732 endpoints

.. figure:: img/r19_eco2_small.png

   Second ECO round of r19, drawn by
   ``flow/layout_picture.py eco2.gds r19_eco2_small.png 640 416``.

Release 1.1 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12)
     - target
     - r18
     - r19
   * - partial-load share, three seeds
     - 44.5%
     - at most 43.0%
     - 42.0%, 42.1%, 42.0%
     - 42.0%, 42.1%, 42.0% (met)
   * - idle share, three seeds
     - 5.8%
     - at most 4.0%
     - 2.9%, 2.9%, 2.9%
     - 2.8%, 2.8%, 2.8% (met)
   * - core_clk skew over the flops at SS
     - 141.3 ps
     - at most 70 ps
     - 61.1 ps
     - 66.4 ps (met)
   * - port registers from the mean at SS
     - 37.7 ps
     - at most 45 ps
     - 33.2 ps
     - 38.4 ps (met)
   * - hold buffers in the netlist
     - 3,178
     - at most 2,118
     - 756
     - 759 (met)
   * - setup at SS, hold at FF in sign-off
     - +19.9 ps, +9.4 ps
     - at least +15 ps, +8 ps
     - -1.4 ps, +10.5 ps
     - +6.5 ps (missed, listed), +8.4 ps (met)
   * - clock-pin slew at TT, IR drop, cells
     - 46.1 ps, 1.05%, 41,988
     - at most 55 ps, 1.10%, 41,988
     - 30.9 ps, 0.73%, 40,099
     - 30.9 ps, 0.73%, 40,102 (met)
   * - sign-off verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - SIGNOFF PASS (met)

The skew rose from 61.1 to 66.4 ps because the header-check registers and the other ungated
flops behind the same chain moved 5.2 ps later. The ECO round's figure for r12's 25 changed
cells (950 nets, 0 markers) is from fcbe866's ECO on r12's final stage, not from this run.

Trial before the run
--------------------

The new ECO rounds ran first in a worktree, on r18's final-stage database (byte for byte the one
this run built), on 8 threads: both rounds and ``signoff run --only timing,clocks``. The trial
gave the same first-round and second-round databases as this run (equal checksums), and sign-off
gave the same figures: setup +6.5 ps at SS, hold +8.4 ps at FF, port skew 38.4 ps. The release
run was started once the trial's first round had shown its exact pass, before the trial's
routing ended.

Two earlier versions of the pass stopped in that trial before any routing:

- The first version bounded every flop behind the clock cell to 40 ps. The ungated reset
  synchronisers behind the header chain were already 35 ps after the mean (late arrival), so it
  kept no clock swap. It also read the worst path's endpoint after swaps had changed the timing
  graph, and OpenSTA stopped on an assertion.
- The second version called ``all_fanin``, which OpenROAD's shell does not have.

The bound now applies only to the port registers, counted as ``make clock-report`` counts them.
A diagnostic session on r18's final stage had measured each candidate for ``clkdelay_428`` before
this: BUFx2_R moved the header-check registers 10.2 ps later (late arrival) and gave the header
check 8.6 ps, with 3.5 ps less hold at ``drain_wait``.

Not run
-------

- The routing stage still reads the SDC before its balancing moves the flops (r18's record), so
  its repair sees the input paths from a stale reference flop. That is not fixed.
- The exact pass's clock swap is bounded by the flow's 42 ps on the late arrival. It moved the
  header-check registers to +31.6 ps, and the latest port register stays the reset synchroniser at
  +38.4 ps.
- The port-register list in flow/eco.tcl repeats the 14 lines of scripts/clock_report.tcl that
  count them.
- Release 1.0's rebuild (``git checkout 78ad0b8 && make signoff``) was started in a fresh clone
  after this run and stopped during the first ECO round's detailed routing, when the session's
  work was landed. Up to there it gave r12's figures: 41,971 cells, 5,630.1 um2, setup at SS
  +7.5 ps and hold at FF +2.9 ps at the final stage, and in ECO round 1, 25 changed cells, 1 clock
  sink moved and 5,519 nets to route again. Its sign-off was not reached.
