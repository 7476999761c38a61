r13 Release 1.1 attempt: gated macro clocks, measured tree balancing, scan chains by leaf
=========================================================================================

Release 1.1 changes the clock tree stage, the scan order, the macro wrappers and the ECO on the
outline, pins and locked limits of release 1.0 (commit 78ad0b8). Two clean runs of ``make
signoff`` were started in fresh clones with empty build folders and the locked limits beside
them, on 8 threads. Neither reached sign-off, so release 1.1 is not signed off, and release 1.0
stays the signed-off release.

What changed
------------

* Macro clock gates (design review C3, S5 to S9). Each macro clock pin has a clock gate in its
  wrapper. The register file's gates open on the requests for their port, a superset of the
  arbitrated enable, because the enables come out of the port arbitration too late for a gate
  that stands ahead of the macro (the read gate missed setup by 118 ps at the tree stage when it
  took the enable). RTL assertions check that a gate is open whenever its port is used, and the
  unit bench ``tests/unit/macro_tb.sv`` counts the edges at every macro pin.
* Latency balancing (flow/clock_balance.tcl). The tree builder's BUFx12 delay chains come out,
  and each gate level is balanced bottom-up on the timer's arrivals, with HB4xp67 and BUFx2 delay
  cells behind each gate. The header-check registers are set 30 ps after the mean of the others.
* Macro arrival. The macro gates hang on the register tree through a BUFx4 per macro, with delay
  cells ahead of it. The write clocks and the undo RAMs' clocks are aimed 40 ps before the
  register mean, since their data inputs need about 50 ps of hold and have over 300 ps of setup
  slack. The read clocks are aimed at the mean, since the read address had about 40 ps of setup
  slack and the 256-bit read path about 130 at the tree stage.
* Scan chains by clock leaf (flow/scan_restitch.tcl). After the tree, the chains are stitched
  again leaf by leaf, with the same ports, lengths and synchronizer rule.
* ECO. The cause of the router's stops at scan inputs (DRT-1231) was found, and the reroute of
  every scan-input net is replaced by the reroute of the few nets whose kept wire breaks on a
  pin (see the ECO trial below).

Tree stage
----------

``make clock-report`` on the tree stage (placement parasitics, SS, sign-off's midway arrival).
The clock group power is the tree's own estimate with every gate open and data at 10% activity,
so it does not show what the gates save.

.. list-table:: Tree stage, r12 against the clean run of 556e0bb
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - 556e0bb
   * - core_clk skew over the flops
     - 124.9 ps
     - 73.3 ps
   * - header-check registers from the mean
     - 34.8 ps after (flow's measure)
     - 42.5 ps after
   * - delay buffers or cells
     - 137 BUFx12
     - 311 HB4xp67 and BUFx2
   * - hold buffers after the stage's repair
     - 2,200
     - 675
   * - clock group power estimate
     - 7.340 mW
     - 7.010 mW
   * - scan shift wire
     - 10.4 mm
     - 16.0 mm

Trials on r12's placement before the first clean run (each from the same place.odb, placement
parasitics, SS) led to the mix of cells: BUFx2 alone gave 69.7 ps of skew with 464 cells,
HB1xp67 alone 99 ps with 547 cells (it converged badly at 21 ps a cell), and HB4xp67 for the
bulk with BUFx2 for the rest 55.3 ps with 305 cells and 6.73 mW against 7.11 mW for the tree as
the builder leaves it. The scan restitch alone on r12's tree took its hold buffers from 2,200 to
861, of which 48 on shift-only paths (1,353 before).

First clean run (commit 0842165)
--------------------------------

The tree stage set the header-check registers 50 ps after the mean (the goal was 30 ps after the
latest child at the root), and taking a long cell out for a small error made the root level
swing to 152 ps before it settled. The run was stopped in detailed routing, and commit 556e0bb
took the goal from the mean of the other flops and took long cells out only for large errors.

Second clean run (commit 556e0bb)
---------------------------------

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed placement
     - 627
     - 39,533 cells after synthesis (156 clock gates); 37,052 placed cells, 4,933.2 um2, setup
       at SS -4.8 ps
   * - tree
     - 742
     - as in the table above
   * - route
     - 4,817
     - global-route overflow 0, 0 router markers, 0 antenna violations, 445 hold buffers (r12:
       758)
   * - final
     - 28
     - 40,544 cells, 5,426.2 um2, 53.7%; setup at SS -28.4 ps (12 endpoints), hold at FF
       +3.6 ps; core_clk skew 104.1 ps at SS (r12 142.1), port skew 55.2 ps (r12 38.0);
       1,204 hold buffers in all
   * - ECO round 1
     - stopped
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_68003_/Y' and net
       '_34215_'``, in the setup repair of 40 endpoints under its 20 ps margin

``make signoff`` ran every remaining part, which failed for want of the ECO's database, and ended
after 2 hours 0 minutes with ``make signoff failed: eco signoff signoff_record check-clock-slew
check_floorplan``.

.. figure:: img/r13_final_small.png

   Final stage of the second clean run (556e0bb), drawn by ``flow/layout_picture.py final.gds
   r13_final_small.png 640 416``.

What went wrong
---------------

Three faults showed on the routed database.

1. The macros were hung on the latest taps of the ungated tree, chosen for their arrival, which
   put ten feed wires of up to 100 um on one leaf (``clknet_leaf_6_core_clk``). Its output slew
   reached 101 ps at SS and the gate clock pins beside it 107 to 135 ps, and the subtrees behind
   those gates (two lane pairs, a read register bank, the transmit unit) came out up to 64 ps
   late. The balancing had measured the tree before the macros were hung, so it never saw that
   load. Setup at the input ports (``tx_tready`` into the transmit register, ``rx_tdata`` into
   ``drain_wait``) then missed by up to 28 ps, because their budgets count from the mean
   arrival.
2. Each macro pin was driven by a BUFx4 3.3 um away, which gave 64 to 66 ps of slew at SS on
   all 18 pins (45 ps at TT). The flow's own clock slew check allows 60 ps at SS and failed.
3. The ECO's setup repair tried to rebuffer a net whose incremental global route reached one of
   its two pins, and OpenROAD stopped.

Fixes and their trial
---------------------

Commit 76a1656 makes the macros hang on the nearest tap of the ungated tree before the balancing,
with BUFx12 pin drivers (28 to 30 ps at SS on r13's final wires, timed on its SPEF). A second
balancing runs after the macro delay and legalisation, and the macros follow the new mean. A
chain gives up a long cell when its child runs late by more than half a short cell and it has no
short one left. The ECO's setup repair no longer buffers or clones. The commit after it adds a
header trim after the tree stage's repair: the delay cell next to the ungated registers' buffer
becomes the buffer or delay cell that brings them nearest their goal, 30 ps after the mean. On
the first trial the setup repair had swapped three tree buffers near the root to SLVT, which moved
the flop mean 14 ps against the ungated registers and left them 48.8 ps after it.

Both were run as the tree stage on the second clean run's placement (placement parasitics, SS,
read with ``make clock-report``'s script):

.. list-table:: Tree stage on 556e0bb's placement, SS
   :header-rows: 1

   * - Figure
     - r13 (556e0bb)
     - 76a1656
     - with the header trim
   * - core_clk skew over the flops
     - 73.3 ps
     - 72.1 ps
     - 49.9 ps
   * - gated flops, spread
     - 54.0 ps
     - 41.0 ps
     - 39.0 ps
   * - header-check registers, synchronizers from the mean
     - 42.5 ps, 48.2 ps after
     - 48.8 ps, 54.5 ps after
     - 26.5 ps, 32.1 ps after
   * - macro write clocks, read clocks from the mean
     - -22 to -50 ps (undo -29), -2 to -12 ps
     - -35 to -52 ps (undo -33 and -51), -8 to +1 ps
     - -35 to -52 ps (undo -33 and -51), -8 to +1 ps
   * - hold buffers after the stage's repair
     - 675
     - 423
     - 410
   * - setup at SS after the stage's repair
     - not measured at this stage
     - not measured at this stage
     - -22.8 ps (2 endpoints)
   * - clock group power estimate
     - 7.010 mW
     - 7.180 mW
     - 7.180 mW

The last trial still misses setup at the tree stage: the enable of ``u_context_table.u_queue_gate``
(-22.8 ps, from ``u_rx_ingress.verdict_context[0]``) and ``rx_tdata[27]`` into ``rx_tready``
(-0.4 ps). Delay cells behind a gate clock the gate early by their own delay, so its enable loses
that much of its cycle; on the earlier trials the repair had mended the same path by speeding up
the tree above it. A gate with a tight enable needs its cells ahead of it instead. A trial that
moved the chains of every gate with under 20 ps of enable slack ahead of the gate (40 gates),
after the balancing and without balancing again, took the skew to 97.3 ps and setup to -12.8 ps
(23 endpoints), so it is not in the flow: each moved chain changes its subtree's delay, and the
move has to come before the last balancing. The route from 76a1656's tree stage was started and
did not finish in this session.

ECO trial on r12's final stage
------------------------------

The ECO of the release commit was run on r12's final database (4 threads): the repair is the same
as r12's line for line (25 cells changed, one clock sink moved). The router's stops came from
wires that the route stage cut at a router region edge (a gcell edge) inside a pin: the ECO
session reads such a wire back, and the region beyond the edge takes the sliver of pin as its
own terminal, finds none of its access points there and stops with DRT-1231. All four stops of
r11 and r12 had such a cut, in their own final DEF, at x = 1,140 + 3,990k nm. A detector of kept
wires that break on one of their own pins finds 22 nets on r12's final database and 37 on r11's,
each list with its run's failing pins. Pin access itself is the same in both sessions (150,484
standard-cell pins with the same preferred access points).

.. list-table:: ECO round 1 on r12's final stage
   :header-rows: 1

   * - Figure
     - r12 (8 threads)
     - trial (4 threads)
   * - cells changed
     - 25
     - 25, the same instances, masters and places
   * - nets routed again
     - 5,519 (4,591 on scan inputs)
     - 950 (22 of them broken on a pin)
   * - markers after passes 0, 1, 2, 3, end
     - 7,791, 1,306, 1,170, 12, 0
     - 3,369, 1,172, 1,088, 4, 0
   * - detailed routing
     - 51 min 12 s
     - 1 h 57 min 54 s
   * - taps LOCKED afterwards
     - 0 of 4,648
     - 4,648 of 4,648
   * - setup at SS, hold at FF (flow's measure)
     - not run on r12's first round
     - +19.6 ps, +9.8 ps

The router passes over the whole block whatever is selected, so the round took no less time.
The trial's routing session exited with status 1 after it had written every output, because its
script was edited while the session read it, so the stage has not yet been seen to end cleanly
with this fix.

Not run
-------

Sign-off, ``make power``, ``make views`` and the project's checks did not run on a release 1.1
database. The partial and idle shares, the routed skew with the fixes, hold buffers in a
signed-off netlist and an ECO round on the new tree are therefore not measured. The first ECO
round of the release commit has not run on the new tree, and its fix for RSZ-0074 (no buffering
or cloning) is untried.
