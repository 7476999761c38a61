r21 Release 1.2 run of 598d1c4, b3902ab for the ECO stage
==========================================================

``make eco1-signoff`` ran in a fresh clone of 598d1c4 with an empty build folder and the locked
limits beside it, on 8 threads, from 02:45 UTC. Two later commits were pulled into the clone while
release 1.1's stages ran, before the ECO stage started at 05:18: 94d893e at 04:19 and b3902ab at
04:42. They change only the ECO's routing (flow/eco1_def.py, flow/eco1_route.sh,
flow/eco1_route.tcl) and documents, none of which release 1.1's stages read, so b3902ab's files are
the ones that every stage of this run read. The trials T9 to T14 of run r20 and two routing
experiments shared the machine with this run until 04:47. Beside the ECO stage ran a sign-off timing
run of its start database (05:24 to 05:31, with its own output folder), and beside the sign-off runs
``make eco1-power``, ``make eco1-views`` and ``make eco1-check-views`` on the finished ECO database
(from 05:53) and a routing trial in another build folder (from 06:04).

The run ended at 06:12 after 3 h 26 min, with status 2. ``signoff run --release`` gave **SIGNOFF
FAIL** with 26 checks passed, frozen among them, and routing, drc, goals and record failed; the
``--record`` run failed the same way and wrote this configuration's rows into runs/signoff.csv.
Every own check passed. This is not release 1.2. Two things stand against it: 9 corner-spacing
markers between the ECO's wires and held ones (and one in the DRC deck), and setup at SS of +3.6 ps
against release 1.1's +6.5 ps, because this run's rebuild of release 1.1 is not r19's database and
starts at +3.4 ps.

Release 1.1's stages
--------------------

Release 1.1's stages took 2 h 33 min to the second ECO round's database. That database is not
r19's: its checksum differs (2ed6d757 against e39e17b6), and so do the final stage's and the first
ECO round's. Synthesis is byte for byte the same as in the rehearsal of r20, which reproduced r19
exactly in a fresh clone of 09e49e9. No file that release 1.1's stages read differs between
09e49e9 and b3902ab. The run shared the machine with 8-thread trials during placement, the tree
and routing, which the rehearsal did not; that the flow gives another database under load is the
likeliest cause, and it is not proven.

.. list-table:: Release 1.1's stages on this run and on r19 (flow's measures, SS)
   :header-rows: 1

   * - Stage
     - r19
     - r21
   * - final: setup
     - -11.5 ps
     - -13.8 ps
   * - ECO round 1: exact pass
     - 13 swaps, one on the clock, to +5.9 ps
     - 7 swaps, one on the clock, to +5.0 ps; 106 changed cells, 2,514 nets routed again, 0 markers
   * - ECO round 2: exact pass
     - 4 swaps, +1.5 to +4.3 ps
     - 4 swaps, +1.7 to +5.6 ps; 33 changed cells, 940 nets routed again, 0 markers
   * - second round's database in sign-off (``--only slack,clocks`` with its own output folder)
     - setup +6.5 ps, hold +8.4 ps
     - setup +3.4 ps (``rx_tdata[24]`` into ``u_rx_ingress.drain_wait``), hold +8.2 ps; clocks
       passed

So the start database of this ECO has 3.1 ps less setup at SS than release 1.1's signed-off one,
before the ECO adds a cell. The ECO keeps every start cell, so it cannot win that back.

The ECO stage
-------------

The ECO stage took 2,003 s (33.4 minutes) from release 1.1's database to the GDS, against the
45-minute target.

- flow/eco1.tcl: 211 cells of revision 2's logic, the count's clock buffer and the gate's tap,
  55 repair buffers (48 of them for hold), 268 cells in all. The count's clock landed 8.6 ps after
  the register mean, on ``clk_macro_6`` through the tap. The 35 new flops went into the eight core
  chains in runs, four or five to a chain, each run behind a chain flop that feeds no synchronizer
  stage. 546 nets lost their wires: the 336 nets of the ECO and 210 whose M1 or M2 wires lay on the
  new cells.
- flow/eco1_route.sh: seven rounds in 1,833 s.

.. list-table:: Routing rounds (flow/eco1_route.sh, metrics.txt)
   :header-rows: 1

   * - Round
     - Nets routed
     - Result
   * - 1
     - 546
     - router markers on 4 nets
   * - 2
     - 4
     - clean; the checker on the whole die in six tiles found 62 markers between rounds: 44 nets
       into round 3, 62 keep-outs
   * - 3
     - 44
     - router markers on 15 nets, at keep-outs
   * - 4
     - 15
     - router markers on 2 nets
   * - 5
     - 2
     - clean; the checker found 31 markers between rounds
   * - 6
     - 19
     - router markers on 8 nets
   * - 7
     - 8
     - clean; the checker found 8 markers between rounds (7 nets, 8 keep-outs)
   * - 8
     - none
     - not started: the rounds had taken 30 minutes (1,833 s to the end of round 7's check)

So the database went out with the markers of round 7's check, as the script says it must when its
budget ends. 557 nets were routed again in all (sign-off counts 547). The markers between rounds
fell from 62 to 31 to 8, so the rounds converge, more slowly than the budget allows.

Sign-off
--------

``signoff run signoff/inr_slice_eco1.toml --release`` gave **SIGNOFF FAIL** with 26 checks passed,
and routing, drc, goals and record failed. Antenna, rebuilt, levels and faults were not applicable.
Among the checks that passed are frozen (7 of 7), equiv, rtl, gatesim (24 of 24), slack, clocks,
electrical, crossings, LVS, power and IR.

- routing: 9 corner-spacing markers, 3 on M2 and 6 on M3, each between an ECO wire and a held
  one, such as ``_34599_`` against the pin of ``u_reg_file.u_tx_stalls.valid_sample`` at (27.605,
  70.371) um.
- drc: one M3.S.6, corner-to-corner spacing under 20 nm, at (25.62, 67.44) um.
- goals: setup at SS +3.561 ps against 6.5 ps. The configuration of 598d1c4 also held
  ``hold_slack_ns``, the least hold over all corners, to 8 ps: it read +7.766 ps at SS, on the new
  path from ``tx_tready`` into the ready sample. The target is hold at FF, which reads +8.244 ps in
  both modes; the configuration now names the FF figures.
- record: runs/signoff.csv had no row for this configuration, as expected before its first
  ``--record`` run.

The mutant check drew two mutants in the new counter's logic (rtl/tx_stall_counter.sv of the
patched copy: ``ready_sample`` stuck at 1 in the stall term, and stuck at 0), and the bench caught
both.

.. list-table:: Sign-off figures, release run
   :header-rows: 1

   * - Figure
     - r19 (release 1.1)
     - r21's start database
     - r21 (ECO)
   * - setup at SS
     - +6.5 ps
     - +3.4 ps
     - +3.6 ps (``rx_tdata[24]`` into ``drain_wait``)
   * - hold at FF, SS, TT
     - +8.4, +19.1, +16.7 ps
     - +8.2 ps at FF
     - +8.2, +7.8, +11.9 ps
   * - core_clk skew over the flops at SS, port registers from the mean
     - 66.4, 38.4 ps
     - not measured
     - 66.8, 37.9 ps
   * - clock-pin slew at TT, IR drop
     - 30.9 ps, 0.73%
     - not measured
     - 31.0 ps, 0.74%
   * - cells added, removed, resized, moved; nets routed again
     - n/a
     - n/a
     - 268, 0, 0, 0; 547
   * - power in the workload run
     - 54.4 mW
     - not measured
     - 54.4 mW
   * - mutants, control mutants; lines and branches
     - 29 of 30, 18 of 20
     - n/a
     - 29 of 30, 18 of 20; 100% and 99.6%

The ``--record`` run repeated the whole sign-off on the same database: SIGNOFF FAIL with 26
checks passed and routing, drc and goals failed, with the same setup, hold and power, and it wrote this
configuration's 16 rows into runs/signoff.csv (committed with this record).

Own checks
----------

``make eco1-checks`` ran inside ``make eco1-signoff`` on the same database, and every part passed:

- ``make checks``: power shares 2.9% idle and 42.0% partial of 16.060 mW, gated share 99.6% of
  4,793 flops, SLVT 13.6% of 40,371 cells, scan shift through 9 of 9 chains (592 flops in each core
  chain, 57 in the cfg_clk chain), four-state reset, the CRC buffer, and 0 toggles in the three idle
  windows at the 18 macro clock pins and at the output of the counter's gate.
- The clock slew check at every corner and mode: worst sink 41.7 ps at SS and 31.0 ps at TT, both at
  the new flop ``u_reg_file.u_tx_stalls.count[7]``.
- The floorplan check, 0 failures: utilization 52.0% at the floorplan and 53.7% now, every chain
  ending at its scan_out with no inverting link, and the four synchronizers' first stages each
  followed by their second stage.
- ``make eco1-idle-gate-fault``: the idle check failed, as it should, with two edges written in at
  the gate's output.
- flow/eco1_new_paths.tcl: the worst setup at SS of any path through the ECO's 266 data cells is
  +263.6 ps.

``make eco1-signoff`` ended with status 2, from the two sign-off runs alone. In the same clone,
beside the sign-off runs and on the finished database, ``make eco1-power`` passed:
full load 16.061 mW of standard cells, partial 42.0%, 42.1% and 42.0%, idle 2.9% on each seed.
``make eco1-views`` and ``make eco1-check-views`` passed (0 failures); the port figures are in the
integration note's revision 2 section. ``make eco1-clock-report`` was not run.

.. image:: img/r21_eco1_cells.png
   :alt: The ECO database's GDS with its 268 new cells marked in red

The picture is this run's GDS with the ECO's 268 cells marked in red, drawn by
``flow/eco1_picture.py eco1.gds eco1.def new_cells.txt r21_eco1_cells.png 1200 780``. The count,
its gate and the read leg sit among the register file's flops at the lower left, the port samples
with them on their leaf; the scattered cells are hold buffers on the scan links into far chains.

Release 1.2 targets on this run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r19)
     - 1.2 target
     - r21
   * - sign-off of the ECO configuration with the release bars
     - (frozen N/A)
     - SIGNOFF PASS, frozen included
     - SIGNOFF FAIL: routing, drc, goals (frozen passed); missed
   * - start cells moved, removed, resized
     - -
     - 0 moved; others only as listed
     - 0, 0, 0; met
   * - cells added
     - -
     - at most 216 and 60 repair buffers
     - 268 (211 of the change, the count's clock buffer and the gate's tap, 55 repair and hold buffers); met
   * - nets routed again
     - -
     - stated
     - 547 in sign-off (546 by flow/eco1.tcl, 557 listed by the routing rounds)
   * - setup at SS, hold at FF
     - +6.5, +8.4 ps
     - at least +6.5 and +8.0 ps
     - +3.6 ps (missed, listed), +8.2 ps (met)
   * - setup on the new paths at SS
     - -
     - at least 50 ps
     - +263.6 ps; met
   * - core_clk skew at SS, port registers from the mean
     - 66.4, 38.4 ps
     - at most 70 and 45 ps
     - 66.8, 37.9 ps; met
   * - clock-pin slew at TT, IR drop
     - 30.9 ps, 0.73%
     - at most 55 ps, 1.10%
     - 31.0 ps, 0.74%; met
   * - scan chains
     - 9; 587 to 588 and 57
     - new flops in chains, core chains within one flop; scan shift
     - 592 in each core chain, 57; scan shift passed; met
   * - partial and idle shares, three seeds; gated share
     - 42.0 to 42.1%, 2.8%
     - at most 43.0% and 4.0%; at least 90%
     - 42.0, 42.1, 42.0% and 2.9% each; 99.6%; met
   * - the ECO's stages on 8 threads
     - -
     - under 45 minutes
     - 33.4 minutes; met
   * - mutants and coverage on the patched RTL
     - 29 of 30, 18 of 20
     - the limits' bars
     - 29 of 30, 18 of 20; 100% of lines, 99.6% of branches; met

The two missed targets are listed in signoff/pending (``inr_slice_eco1:routing``, ``:drc`` and
``:goals:setup_slack_ns``) with their attempts. The setup target compares with release 1.1's
signed-off database, and this run's start database was another one.
