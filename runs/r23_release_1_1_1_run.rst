r23 Release 1.1.1 run of 4a83df0
================================

Commit 4a83df0 was built with ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads, in one uninterrupted run from 03:48 to 07:35 UTC
(3 h 47 min). Over release 1.1 (70cae98) it changes one line of RTL: in rtl/reg_bridge.sv the bridge's
``take`` gains ``!reg_ack``, so that it takes no request at the edge that ends the ``reg_ack``
cycle (commit 58be7b1). Its constraints, the flow's stage scripts and the sign-off configuration
are release 1.1's, apart from the sign-off bench's second testbench (``[[extra_bench]]``, the
core-reset register access bench with both hosts). The own checks' scripts take optional
folders for an ECO's patched copy, which this run does not set. Nothing else ran on the machine
during the layout stages.

``make signoff`` ended with status 0. ``signoff run --release`` gave **SIGNOFF PASS** with 29
checks passed and none open. 29A were not applicable. The ``--record`` run gave SIGNOFF PASS with 28 checks passed and wrote
runs/signoff.csv (committed). Every own check passed. After it, in a copy of the clone with the
same database, ``make power``, ``make clock-report``, ``make views`` and ``make check-views``
passed. This is release 1.1.1.

An earlier run of the same RTL and flow (r22, a clone of 58be7b1) in the session before this one
also ended with SIGNOFF PASS. Its clone was lost with the machine before its record was written,
so nothing of it is committed. The stage figures of r23 (placed setup, final-stage cells and
setup, each ECO round's changed cells and rerouted nets) equal those that r22 printed.

Stages
------

.. list-table:: Stages (seconds from each stage's ``seconds`` file)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 115 s
     - 39,799 cells
   * - floorplan, global placement, resize, scan, detailed placement
     - 15, 424, 42, 14 and 23 s
     - 37,223 cells placed, utilization 51.4%, setup at SS -0.2 ps on 1 endpoint (ideal clocks)
   * - tree
     - 613 s
     - 140 delay buffers of the tree builder taken out, 293 clock delay cells; 9 scan chains of
       587 to 588 and 57 flops
   * - routing
     - 5,038 s
     - balancing on the global routes took the ``core_clk`` skew from 100.1 to 77.4 ps (the
       stage's own measure); overflow 0, 0 router markers, 0 antenna violations
   * - final
     - 42 s
     - setup at SS +33.4 ps (``rx_tdata[16]`` into ``u_rx_ingress.drain_wait``), hold at FF
       -1.3 ps on 1 endpoint, 40,408 cells, utilization 53.8% (flow's measure)
   * - ECO round 1
     - 106 s and 2,730 s of detailed routing
     - exact setup pass: no swap (+33.4 ps is over its 20 ps margin). Hold repair added 24
       buffers; 24 changed cells, 522 nets routed again, 0 markers
   * - ECO round 2
     - 111 s and 2,614 s of detailed routing
     - exact setup pass: no swap (+31.1 ps). Hold repair added 32 buffers; 32 changed cells,
       635 nets routed again, 0 markers
   * - sign-off and own checks
     - about 20 min
     - see below

The stages ran about 15% slower than r22's (synthesis 115 s against 93 s, routing 5,038 s against
4,251 s) with the same results, so the machine was slower, not the work larger.

Sign-off with the release bars
------------------------------

.. list-table:: ``signoff run --release`` on the second ECO round's database
   :header-rows: 1

   * - Figure
     - release 1.1 (r19)
     - r23
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - setup at SS, TT, FF (func)
     - +6.5, +169.0, +225.7 ps
     - +29.8 ps (``rx_tdata[16]`` into ``u_rx_ingress.drain_wait``), +197.7, +249.6 ps
   * - setup at SS (shift)
     - not in r19's record
     - +1,028.8 ps
   * - hold at FF, TT, SS
     - +8.4, +16.7, +19.1 ps
     - +12.4, +22.0, +33.7 ps
   * - port skew at SS
     - 38.4 ps
     - 40.3 ps at ``u_tx_egress.tx_tdata[4]`` (limit 58.8 ps)
   * - clock skew at SS (sign-off's figure)
     - 66.4 ps
     - 97.7 ps
   * - clock-pin slew at TT
     - 30.9 ps
     - 44.0 ps (``g_pair[3].u_lane_pair.g_lane[0].u_lane.sign_field``)
   * - IR drop, VDD and VSS
     - 0.69%, 0.73%
     - 0.71%, 0.86% (5.99 mV)
   * - cells, cell area, utilisation
     - 40,102, 5,386.5 um2
     - 40,464, 5,440.7 um2, 54.5%
   * - wire, DRC, router markers
     - not in r19's record
     - 357,323 um, 0, 0
   * - power in the workload run
     - 54.4 mW
     - 54.7 mW, of which 38.2 mW in the macros (estimate)
   * - mutants, control mutants (the design's own bench, which binds at a release)
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20: survivors 0, 14, 98 and 105
   * - lines, branches; receive rate
     - 100%, 99.6%; 108.91 Gb/s
     - 100%, 99.57%; 108.91 Gb/s

Mutant 0 is new in this draw: ``start`` in reg_file stuck at 1
(``rtl/reg_file.sv``, the term ``request & !decode_active & !perform_active & !window_pending &
!core_ack``). The core-reset register access bench catches it (host ``hold``), but the design's
own bench does not, and only that bench binds at a release, so it survives there (93.3%, over the
85% bar). The system bench has no test that shows the repeated start; this is open.

The worst setup path at SS is the receive header check, as on release 1.1, but the new placement
and tree leave it +29.8 ps, so neither ECO round's exact setup pass swapped a cell.


Own checks and views
--------------------

Inside ``make signoff``:

- ``make checks`` passed every check.
- The clock slew check passed at every corner in both modes (worst sink 51.0 ps at SS and 44.0 ps
  at TT in the shift mode).
- The floorplan check on the second round passed with 0 failures.

After it, in a copy of the clone with the same database:

- ``make power``: full load 16.314 mW, partial 41.8% on each of the three seeds, idle 2.9% on
  each.
- ``make clock-report``: at SS the flop mean is 518.6 ps and the flop skew 97.7 ps (TT 367.8 and
  75.3 ps, FF 282.8 and 60.8 ps). The port registers lie 12.9 to 40.3 ps from the mean, the six
  header-check registers +22.0 ps with no skew buffer, and the macro clock pins 475.2 to
  537.5 ps. 815 hold buffers, 79.9 ps each on average at SS.
- ``make views`` and ``make check-views`` (PASSED: 0 failures). One slice read into a parent
  through its views has worst port slack setup +35.7 ps and hold +52.9 ps at SS, +204.5 and
  +30.6 ps at TT, +252.3 and +17.0 ps at FF.

``make clock-report`` at SS, sign-off's midway arrival::

    core_clk at slow: flop mean 518.6 ps (macros left out), flop skew 97.7 ps
      port registers             320   506.1   531.5   558.8    52.7    +12.9    +40.3  u_tx_egress.tx_tdata[4]
        header-check registers     6   540.5   540.6   540.8     0.3    +22.0    +22.2  u_rx_ingress.expect_header
      macro clock pins            18   475.2   504.1   537.5    62.3    -14.4    -43.4  u_undo_log.g_undo[1].u_macro.u_ram/clk
    hold buffers at slow: 815, 79.9 ps each on average, on the worst hold paths of 764 endpoints

The skew of 97.7 ps misses release 1.1's 70 ps. The routing stage's balancing on the global
routes took it from 100.1 to 77.4 ps, and the ECO rounds' hold buffers and detailed routing took
it back to 97.7 ps. r22's clock report on the same database, from the session before, named the
earliest flops as the operand gate subtree of ``g_pair[3].u_lane_pair.g_lane[0]``, about 57 ps
before the mean with no delay cell behind its gate; this run's report was not read that far. The
skew bounds no check of the specification and no port budget (the port registers stay within
their 45 ps), and setup and hold slack are positive at every corner with it. It is listed in
signoff/pending.

.. figure:: img/r23_eco2_small.png

   Second ECO round of r23, drawn by
   ``flow/layout_picture.py eco2.gds r23_eco2_small.png 640 416``.

Release 1.1 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - target
     - 1.1 (r19)
     - r23
   * - partial-load share, three seeds
     - at most 43.0%
     - 42.0%, 42.1%, 42.0%
     - 41.8%, 41.8%, 41.8% (met)
   * - idle share, three seeds
     - at most 4.0%
     - 2.8% each
     - 2.9% each (met)
   * - core_clk skew over the flops at SS
     - at most 70 ps
     - 66.4 ps
     - **97.7 ps (missed, listed)**
   * - port registers from the mean at SS
     - at most 45 ps
     - 38.4 ps
     - 40.3 ps (met)
   * - hold buffers in the netlist
     - at most 2,118
     - 759
     - 815 (met)
   * - setup at SS, hold at FF in sign-off
     - at least +15 ps, +8 ps
     - +6.5 ps (missed), +8.4 ps
     - +29.8 ps, +12.4 ps (met)
   * - clock-pin slew at TT, IR drop, cells
     - at most 55 ps, 1.10%, 41,988
     - 30.9 ps, 0.73%, 40,102
     - 44.0 ps, 0.86%, 40,464 (met)
   * - sign-off verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (met)

