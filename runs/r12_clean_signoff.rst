r12 Clean-checkout make signoff of the frozen RTL
=================================================

``make signoff`` in a fresh clone of commit 4505365 (RTL a345707, frozen) with an empty build
folder, on 8 threads. The run met three faults of the flow on its way, each fixed in a commit of
its own and pulled into the same clone before the stage that reads it, so that no stage ran on
inputs other than those of commit 465df12:

1. While synthesis ran, the ECO's detailed routing moved into sessions of its own (commit
   30f2044), since r11's rounds and the trial on r11 had stopped at scan inputs without an access
   point (DRT-1231).
2. After the final stage (about 70 minutes), make stopped on the final stage's clock slew check:
   one flop stood 22 um from its leaf buffer (82.3 ps at SS, limit 60 ps). Commit 84d3848 made
   the ECO move such a sink to the nearest sibling leaf and let the final stage's check report
   without stopping make; the signed-off database must still pass it. ``make signoff`` was
   started again and redid no stage before the ECO.
3. The first ECO round stopped at a scan input without an access point in its first attempt
   (``u_context_table.g_context[14].context_state[1]``, pin SI) and, after taking up that
   flop's nets, at another in its second (``u_tx_egress.tx_tdata[15]``, pin SI). The third
   attempt was stopped by hand. Commit bc03a4c takes up the wires of every net on a scan input
   whenever a round routes anything, and the round ran again from its start.
4. The sign-off step refused ``--release`` together with ``--record`` (the tool writes the record
   only in a run of its own). Commit 465df12 runs them as two whole runs.

Stages before the ECO ran once. Their inputs are the same at 4505365 and 465df12 (the later
commits change only the ECO scripts, the final rule's handling of its clock slew check and the
sign-off step), so a clean checkout of 465df12 repeats them.

.. list-table:: Stages of r12
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed placement
     - 373
     - 39,212 cells after synthesis; 36,696 placed cells, 4,929.5 um2, setup at SS -1.9 ps (as
       r06 and r10)
   * - tree
     - 268
     - header-check registers 34.8 ps after the mean (sign-off's measure, SS), no skew buffers
   * - route
     - 3,693
     - global-route overflow 0, 0 router markers, 0 antenna violations
   * - final
     - 28
     - 41,971 cells, 5,630.1 um2, 54.8%; setup at SS +7.5 ps, hold at FF +2.9 ps on its own SPEF;
       clock slew check fails at one sink (82.3 ps at SS)
   * - ECO round 1
     - 68 + 3,203
     - 25 cells changed (8 resized for setup, 16 hold buffers, 1 slew buffer), 1 clock sink moved,
       5,519 nets routed again (4,591 of them on scan inputs), one routing attempt, 0 markers,
       0 antenna violations
   * - ECO round 2
     - 60 + 34
     - nothing below its 5 ps margins: no cell changed, nothing routed; setup at SS +19.9 ps,
       hold at FF +9.4 ps (the flow's measure)

ECO rounds
----------

The first round found 4 setup endpoints under its 20 ps margin and 18 hold endpoints under its
10 ps margin, and moved one clock sink::

    clock sink g_pair[1].u_lane_pair.g_lane[0].u_lane.old_operand[22]$_DFF_P_/CLK: 82.3 ps on
      clknet_3_3_0_..._operand_clk, moves to clknet_3_2_0_..._operand_clk
    [INFO RSZ-0038] Inserted 1 buffers in 10 nets.
    final |       0 |       8 |        0 |      0 |     0 |    +0.0% |   20.007 | ...  (setup repair)
    [INFO RSZ-0032] Inserted 16 hold buffers.
    metric changed_cells 25
    metric scan_input_nets_added 4591
    metric rerouted_nets 5519

Its one routing attempt took 3,203 s, of which the router's passes took 51 minutes
(markers 7,791, 1,306, 1,170, 12, 4, 4, 0). Taking up every net on a scan input cost little:
r11's first round (607 nets) spent 14.3 and 13.5 minutes in its first two passes, this one 13.8
and 15.8. The second round found nothing under its 5 ps margins, so it changed no cell,
routed nothing and took 94 s.

Two of the ECO's attempts before the fix stopped at scan inputs::

    [ERROR DRT-1231] Pin u_context_table.g_context\[14\].context_state\[1\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_tx_egress.tx_tdata\[15\]$_DFFE_PP_/SI does not have access point

Both came in the router's third pass, after about 28 minutes, on nets that kept their wires. On
r11's final stage the same script (commit 30f2044, on 4 threads) stopped at
``u_tx_egress.tx_tdata[26]`` in its first attempt, as the previous script had; its second
attempt, with that flop's nets taken up, passed the third pass (1,155 markers after it) and was
stopped by hand in the fourth so that this run had the machine. Why the router finds no access
point at a scan input whose net kept its wire has not been found; the fix removes the condition
rather than the cause.

Sign-off
--------

``signoff run signoff/inr_slice.toml --release`` on the second round's database::

    SIGNOFF PASS inr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in the clone, which has no locked limits beside it. In the working
checkout, ``signoff run signoff/inr_slice.toml --only lock`` passed (2 of 2 items). The second
whole run, ``signoff run signoff/inr_slice.toml --record``, ended ``SIGNOFF PASS inr_slice: 27
passed`` and wrote runs/signoff.csv.

.. list-table:: Sign-off figures, r08 and r12
   :header-rows: 1

   * - Figure
     - r08 (hand-built, trimmed)
     - r12 (make signoff)
   * - setup at SS, func
     - +13.3 ps, ``tx_tready`` to ``tx_tdata``
     - +19.9 ps, ``rx_tdata[13]`` to ``rx_tready``
   * - setup at TT / FF
     - +149.4 / +218.2 ps
     - +161.1 / +231.2 ps, ``tx_tready`` to ``tx_tdata[49]``
   * - hold at FF / TT / SS
     - +10.2 / +16.0 / +22.0 ps
     - +9.4 / +19.6 / +26.5 ps
   * - setup at SS, shift
     - +1,027.9 ps
     - +1,032.3 ps
   * - farthest port register from the mean, SS
     - 57.4 ps after (``drain_wait``), limit 58.8
     - 37.7 ps before (``tx_tdata[125]``); header-check registers 30.2 ps after
   * - clock arrival mean / skew at SS
     - 436.5 / 142.3 ps
     - 442.5 / 141.3 ps
   * - clock-pin slew at TT
     - 35.6 ps
     - 46.1 ps
   * - IR drop VDD / VSS
     - 1.02% / 1.05%
     - 1.02% / 1.05%
   * - placed cells, cell area, utilization
     - 41,857, 5,616.8 um2, 55.4%
     - 41,988, 5,632.3 um2, 55.5%
   * - power in the workload run, TT
     - 73.2 mW (56.3 in the macros)
     - 73.2 mW (56.3 in the macros)
   * - DRC, LVS, router, electrical
     - pass
     - pass (0 deck markers, 0 opens, 0 shorts, 0 router violations)

Closure items against this run
------------------------------

* Port registers (port skew): every port register is within 37.7 ps of the mean at SS in
  sign-off, and the header-check registers sit 30.2 ps after it, with no skew buffer and no trim
  stage. The tree stage put them 34.8 ps after its mean; ``make clock-report`` on this database
  shows routing took them 4.6 ps closer.
* ``tx_tready`` into the transmit output register: +161.1 ps at TT and +231.2 ps at FF, where it
  is the worst path; at SS it is no longer the worst (the worst is +19.9 ps into ``rx_tready``).
  The final stage had +7.5 ps at SS before the ECO, whose setup repair resized 8 cells to reach
  its 20 ps margin.
* Clock sink slew: the flow's final stage had one sink over 60 ps; the ECO moved it, and the
  signed-off database has its worst clock pin at 46.1 ps at TT in sign-off.

Own checks
----------

``make signoff`` then ran the project's checks on the second round's database, and all passed::

    PASS power_share: idle 5.8% (at most 15%), partial 44.5% (at most 45%) of full load 16.733 mW
    PASS gated_share: 99.6% of 4758 flops are behind clock gates (at least 90%) in eco2.odb
    PASS slvt_share: 12.2% of 41988 standard cells are SLVT (at most 35%) in eco2.odb
    PASS scan_shift: 9 of 9 chains shift, 4758 of 4758 scan flops in chains, core_clk chains 587 to 588 flops, cfg_clk chain 57
    PASS reset_x: 0 failures; 1630 core_clk and 186 cfg_clk edge checks, 190 beats accepted, 35 sent, 28 register accesses
    PASS crc_buffer: crc_rollback on eco2.odb, 2304 buffer words to compare with the model, 0 window mismatches
    PASS clock_slew func slow core_clk: worst sink 52.3 ps ..., 0 sinks over 60 ps, worst tree pin 147.5 ps
    PASS clock_slew func typical core_clk: worst sink 46.1 ps ..., 0 sinks over 60 ps, worst tree pin 143.5 ps
    PASSED: 0 failures in build/flow/eco2/eco2.odb   (floorplan check, every item, utilization 54.8% of logic cells and macros)

The last ``make signoff`` in the clone ended with exit status 0.

Views, power and clock report
-----------------------------

In the same clone, ``make power`` (full 16.733 mW; partial 44.5%, seeds 44.5% and 44.5%, spread
0.1 points; idle 5.8%, seeds 5.8% and 5.8%), ``make views`` and ``make check-views`` (every item
passed, ``PASSED: 0 failures in build/views``), ``make clock-report`` and ``make unit-picture``
ran on the second round's database. The clock report puts the header-check registers 30.2 ps
after the mean of 442.5 ps at SS and the flops' skew at 141.3 ps; the delay buffers above the
one-gate subtrees explain it as on r08 (run r09). The figures of doc/integration.rst were measured
on this database. ``make check-views-fault`` and ``make check-floorplan-faults-routed`` on this
database ended with status 0: each damaged view and each bad database failed its check at the item
named (for example ``FAIL lef_pins ... rx_tvalid LEF [('M3', 'west')] DEF [('M4', 'west')]`` and
``FAIL slvt_share 36.0% of 41988 logic cells, at most 35%``).

.. image:: img/r12_eco2_small.png
