r14 Release 1.1 run: gates at the macros, measured balancing, routed skew
==========================================================================

Release 1.1 was built with ``make signoff`` in a fresh clone of commit 253b83e, with an empty
build folder and the locked limits beside it, on 8 threads. The commit adds two things to r13's
flow: delay cells move ahead of a gate whose enable misses the repair margin, and the own check
``macro_clock_idle`` joins ``make checks``. The first ECO round stopped in its incremental global
route. Commit 425b09d fixed that, was pulled into the clone, and ``make signoff`` ran again there
from the ECO rounds on. So this is not one uninterrupted run, and release 1.1 is not signed off.
Release 1.0 (commit 78ad0b8) stays the signed-off release.

Tree stage
----------

The tree stage ran once, in the first session. ``make clock-report``'s script read its database
(placement parasitics, SS, sign-off's midway arrival).

.. list-table:: Tree stage at SS
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r13 (556e0bb)
     - r14 (253b83e)
   * - core_clk skew over the flops
     - 124.9 ps
     - 73.3 ps
     - 49.9 ps
   * - header-check registers, synchronizers from the mean
     - 34.8 ps after (flow's measure)
     - 42.5 ps, 48.2 ps after
     - 26.6 ps, 31.5 to 32.2 ps after
   * - gated flops, spread behind one gate and behind two
     - not measured
     - 54.0 ps
     - 35.3 ps, 34.8 ps
   * - macro write clocks, read clocks from the mean
     - not chosen
     - -22 to -50 ps, -2 to -12 ps
     - -35 to -52 ps, -8 to +1 ps
   * - delay buffers or cells
     - 137 BUFx12
     - 311 HB4xp67 and BUFx2
     - 328 in the first balancing, 100 moved in the second
   * - hold buffers after the stage's repair
     - 2,200
     - 675
     - 410, of which 79 on shift-only paths (r12's tree: 1,353)
   * - setup at SS after the stage's repair
     - not measured
     - not measured
     - +2.3 ps (``rx_tready``), hold +10.0 ps
   * - clock group power estimate, every gate open
     - 7.340 mW
     - 7.010 mW
     - 7.180 mW

After repair, five gates had enables under the 10 ps margin, the context queue gate at
-22.8 ps. Six delay cells moved ahead of them::

    tight enable: u_context_table.g_context\[0\].u_context_gate.u_icg from 1.9 to 22.1 ps
    tight enable: u_context_table.g_context\[15\].u_context_gate.u_icg from 3.1 to 23.8 ps
    tight enable: u_context_table.g_context\[4\].u_context_gate.u_icg from 2.0 to 21.6 ps
    tight enable: u_context_table.g_context\[8\].u_context_gate.u_icg from 7.9 to 28.3 ps
    tight enable: u_context_table.u_queue_gate.u_icg from -22.8 to 22.2 ps

A first version moved whole chains ahead of the 20 gates under 20 ps before the second
balancing. The gates then drove their subtrees themselves, the second balancing padded the
other children, and the rx_ingress unit gate's enable fell to -164 ps before repair (-26 ps
after), so only single cells move, after repair.

Routing and final stage
-----------------------

.. list-table:: Stages of the first session
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed placement
     - 583
     - 39,533 cells after synthesis; 37,052 placed cells, setup at SS -4.8 ps
   * - tree
     - 845
     - as above
   * - route
     - 4,929
     - global-route overflow 0, 0 router markers, 0 antenna violations, 344 hold buffers
   * - final
     - 31
     - 40,651 cells, 5,437.5 um2, 53.8%; setup at SS -33.5 ps (9 endpoints), hold at FF
       -10.4 ps (5 endpoints)
   * - ECO round 1
     - 170
     - 178 cells changed (93 resized, 41 pin swaps, 23 hold buffers), setup +6.4 ps and hold
       +10.0 ps on the final stage's parasitics; stopped at ``[ERROR GRT-0116] Global routing
       finished with congestion`` with 3 overflows on M2 among the 205 nets of the incremental
       route

Routing moved the subtrees apart. On the final stage the clock report gives 120.3 ps of skew
at SS and the port registers up to 65.4 ps from the mean (``tx_tdata[36]``), over sign-off's
58.8 ps. Read on the same final database with placement parasitics, the skew is 50.6 ps, and
no clock cell changed its master between the tree stage and the final stage (80 moved, by at
most 3.3 um). The difference is the parasitics, and most of it sits on two leaves::

    core_clk at slow: flop mean 577.6 ps (macros left out), flop skew 120.3 ps
      behind two gates   3789   536.7   579.4   657.0   120.3     +1.8    +79.4  g_pair[3]...old_operand[30]
      287.4  +99.5  gate   ICGx1     g_pair\[3\].u_lane_pair.u_pair_gate.u_icg
      355.3 +167.4  delay  HB4xp67   clkdelay_423   (ahead of the undo RAM 1 clock buffer)

Against the mean, the subtrees of the g_pair[3] pair gate came out 64.2 ps later than the
placement estimate and the read register 3 gate 46.3 ps later, both on
``clknet_leaf_6_core_clk``. The other subtrees moved between -23.6 ps (register file) and
+7.9 ps (transmit unit). The leaf's driver stands at (110.9, 46.2) um, and its loads include the
delay chains of both undo RAMs at (143, 97) um, which the flow puts beside each macro's clock
buffer. Leaf 5 reaches the chains of four register-file macros at the top edge in the same way.
The estimate misses most of the delay of such long routed leaf wires, and the gates on the same
leaf see the slow edge.

ECO rounds and sign-off
-----------------------

Commit 425b09d lets the incremental global route end with overflow, since the detailed router
clears it and its markers decide. With it pulled into the clone, ``make signoff`` ran again in
the same clone and rebuilt everything from the first ECO round on.

.. list-table:: Second session
   :header-rows: 1

   * - Stage
     - Result
   * - ECO round 1
     - 178 cells changed, the same repair as in the first session; 4,185 nets routed again (17
       broken on a pin); markers 8,860, 1,272, 972, 12 and 0 after the passes; detailed routing
       1 h 0 min 37 s; 0 antenna violations
   * - ECO round 2
     - setup at SS -12.4 ps on round 1's parasitics, repaired to +5.1 ps with 1 VT swap and 15
       pin swaps; 33 nets routed again; markers 728, 609, 600, 4 and 0; detailed routing
       44 min 21 s
   * - ``signoff run --release``
     - SIGNOFF FAIL, 26 checks passed, failed: slack, clocks, record
   * - ``signoff run --record``
     - SIGNOFF FAIL, 26 checks passed, failed: slack, clocks; it rewrote runs/signoff.csv in the
       clone, which is not committed, so the file keeps release 1.0's figures

The sign-off run with the release bars passes every check but three. Its record check reports
``12 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2,
die_area_um2, excepted_endpoints, exceptions and 7 more``, although the clone's file lists them
all. (Found in r15: the first session's ``make signoff`` in the same clone had run ``--record``
on its unfinished build and left 4 figures in the file.) The other two are::

    fail setup/func/SS: -0.022415 ns (at least 0), rx_tdata[24] to u_rx_ingress.drain_wait$_SDFF_PN0_/D; 11 of 10588 endpoints miss
    fail port_skew/func/SS/core_clk: 0.066516 ns (at most 0.0588), u_tx_egress.tx_tdata[36]$_DFFE_PP_/CLK at 0.644, mean 0.5775; 44 of 320 port registers over

Both come from the routed skew above. The header-check registers stand 13.9 ps after the mean
(``make clock-report``'s script on the second round's database), where the tree stage had set
them 26.6 ps after it, and ``rx_tdata`` into ``drain_wait`` has its budget from the mean. The
flow's own setup measure, which takes the latest arrival, gave +5.1 ps on the same path.

.. list-table:: Sign-off figures, r12 (release 1.0) against r14
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - setup at SS, hold at FF
     - +19.9 ps, +9.4 ps
     - -22.4 ps, +8.7 ps
   * - core_clk skew, port skew at SS
     - 141.3 ps, 37.7 ps
     - 120.2 ps, 66.5 ps
   * - clock-pin slew at TT
     - 46.1 ps
     - 26.4 ps
   * - IR drop
     - 1.05%
     - 0.72%
   * - placed cells, hold buffers
     - 41,988, 3,178
     - 40,739, 1,194
   * - power in the workload run (macros)
     - 73.2 mW (56.3)
     - 54.6 mW (38.2)
   * - mutants, control mutants
     - 100%, 85%
     - 96.7%, 90%

The second ECO round's database also passes ``make power`` (full load 16.182 mW, partial
42.0% with seeds 42.0% and 41.9%, idle 2.6% with seeds 2.6% and 2.6%) and
``make macro-clock-idle`` (0 toggles at the 18 macro clock pins in all three idle windows), both
run outside ``make signoff`` on that database. The project's checks that ``make signoff`` ran
after the two sign-off runs all passed::

    PASS power_share: idle 2.6% (at most 15%), partial 42.0% (at most 45%) of full load 16.182 mW
    PASS gated_share: 99.6% of 4758 flops are behind clock gates (at least 90%) in eco2.odb
    PASS slvt_share: 13.6% of 40739 standard cells are SLVT (at most 35%) in eco2.odb
    PASS scan_shift: 9 of 9 chains shift, 4758 of 4758 scan flops in chains, core_clk chains 587 to 588 flops, cfg_clk chain 57
    PASS reset_x: 0 failures; 1630 core_clk and 186 cfg_clk edge checks, 190 beats accepted, 35 sent, 28 register accesses
    PASS crc_buffer: crc_rollback on eco2.odb, 2304 buffer words to compare with the model, 0 window mismatches
    PASS macro_clock_idle: idle 0, idle_seed2 0, idle_seed3 0 toggles at the 18 clock pins of 10 macros
    PASS clock_slew func slow core_clk: worst sink 32.6 ps ..., 0 sinks over 60 ps, worst tree pin 221.3 ps
    PASS clock_slew func typical core_clk: worst sink 26.4 ps ..., 0 sinks over 60 ps, worst tree pin 207.9 ps
    PASSED: 0 failures in build/flow/eco2/eco2.odb   (floorplan check)

``make signoff`` ended with ``make signoff failed: signoff signoff_record`` (exit 2 in the
wrapper's log). ``make views`` and then ``make check-views``
ran in the same clone on that database and passed every item (``PASSED: 0 failures in
build/views``).

ECO round on r12's final stage
------------------------------

The ECO of commit 253b83e ran to its end on r12's final database (4 threads, 8,033 s):
25 cells changed, the same as r12's round, 950 nets routed again (22 of them broken on a pin),
router markers 3,369, 1,172, 1,088, 4, 4 and 0 after the passes, detailed routing 2 h 7 min 53 s,
no DRT-1231, every one of the 4,648 taps still fixed in the round's DEF, exit status 0. The
router passes over the whole block whatever is selected, so the time does not fall with the
number of nets.

Power
-----

``make power`` on the second ECO round's database (the one sign-off read), against r12's
signed-off database, standard cells at TT, mW:

.. list-table:: Standard-cell power by unit
   :header-rows: 1

   * - Unit
     - full, r12
     - full, r14
     - partial, r12
     - partial, r14
     - idle, r12
     - idle, r14
   * - rx_ingress
     - 2.404
     - 2.315
     - 1.348
     - 1.296
     - 0.027
     - 0.034
   * - hazard_ctrl
     - 0.392
     - 0.395
     - 0.267
     - 0.264
     - 0.001
     - 0.001
   * - context_table
     - 0.073
     - 0.072
     - 0.053
     - 0.054
     - 0.040
     - 0.043
   * - acc_buffer
     - 2.011
     - 1.914
     - 0.899
     - 0.705
     - 0.333
     - 0.088
   * - g_pair[0] to g_pair[3]
     - 10.351
     - 10.274
     - 3.502
     - 3.384
     - 0.067
     - 0.065
   * - undo_log
     - 0.527
     - 0.500
     - 0.184
     - 0.171
     - 0.033
     - 0.017
   * - drain
     - 0.037
     - 0.036
     - 0.062
     - 0.061
     - 0.002
     - 0.002
   * - tx_egress
     - 0.461
     - 0.487
     - 0.664
     - 0.684
     - 0.009
     - 0.010
   * - reg_bridge, reg_file, top
     - 0.035
     - 0.044
     - 0.025
     - 0.028
     - 0.017
     - 0.017
   * - clock_tree (shared buffers)
     - 0.443
     - 0.145
     - 0.443
     - 0.145
     - 0.443
     - 0.145
   * - standard cells
     - 16.733
     - 16.182
     - 7.447
     - 6.791
     - 0.972
     - 0.421

The shares are 42.0% at partial load (seeds 42.0% and 41.9%) and 2.6% at idle (seeds 2.6% and
2.6%), against 44.5% and 5.8% on r12. At idle the macro gates take 0.245 mW off acc_buffer and
0.016 mW off undo_log, and the shared trunk without the builder's delay buffers is 0.298 mW lower
at every load. The final stage, before the ECO rounds, gave 16.162 mW, 42.0% and 2.6%.

.. figure:: img/r14_final_small.png

   Final stage of r14, drawn by ``flow/layout_picture.py final.gds r14_final_small.png 640 416``.

Next
----

The balancing has to see routed delay. Two changes follow from the two leaves: each macro's delay
chain and clock buffer should stand beside its tap, so that the long wire to the macro is driven
by a BUFx12 and no leaf reaches across the block, and the levels could be balanced on
global-route parasitics rather than placement ones. A trial of the first change on r14's placement
(flow/cts.tcl with the macro buffer as a BUFx12 at the tap's driver, 4 threads, not in the
flow) gave 45.1 ps of skew at its tree stage, header-check registers 26.3 ps after the mean, 367
hold buffers and two delay cells moved ahead of the context queue gate. Its routing had not
finished when this record was written.

Not run
-------

``make clock-report`` as such did not run; its script was run by hand on the second round's
database at each corner (skew 120.2 ps at SS, 100.2 ps at TT, 86.5 ps at FF), and on the tree
stage and the final stage at SS only. The ECO round on r12's final stage ran outside ``make`` with the stage's own
commands, so its stage timing reports were not made.
