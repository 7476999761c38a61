Runs
====

Each row is a run that decided something. Setup figures are at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with scan flops, clock gates, 5% derates, 10% on the macros and
35 ps of uncertainty. Hold is at the fast corner. Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 10 10 10 12

   * - Run
     - Stage reached
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - synthesis
     - bdc12a0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,311.7 cells
   * - `r02 <r02_first_placement.rst>`_
     - detailed placement
     - ba30e84 (working tree)
     - -3.7
     - -3.7
     - about -9 (ideal clocks, no hold repair)
     - not routed
     - not routed
     - 4,542.3 cells, 18,756 core
   * - `r03 <r03_placement.rst>`_
     - detailed placement
     - 0b7e863
     - -2.0
     - -2.0
     - not repaired (ideal clocks)
     - not routed
     - not routed
     - 4,858.1 cells, 19,511 core
   * - `r04 <r04_clock_tree_global_route.rst>`_
     - global route (detailed route running)
     - 0b7e863
     - +1.1 after the tree, -31.07 at global route
     - 0.0 after the tree
     - +1.5 (FF, after the tree)
     - 0
     - not routed
     - 40,428 cells incl. taps and hold buffers
   * - `r05 <r05_routed.rst>`_
     - routed, GDS
     - 0b7e863
     - -24.2
     - -36.2
     - +1.3 (FF), -0.3 (SS)
     - 0
     - 0
     - 5,463.0 cells, 53.9%
   * - `r06 <r06_frozen_rtl.rst>`_
     - routed, GDS, sign-off
     - a345707 (frozen)
     - +12.6
     - 0.0
     - -8.0 (FF), +26.2 (SS)
     - 0
     - 0
     - 5,614.3 cells, 54.7%
   * - `r07 <r07_eco_hold.rst>`_
     - ECO round 1, sign-off
     - a345707 (frozen)
     - +13.1
     - 0.0
     - +9.3 (FF), +27.4 (SS)
     - 0
     - 0
     - 5,617.6 cells, 55.4% (sign-off)
   * - `r08 <r08_eco2_signed_off.rst>`_
     - ECO round 2, SIGNOFF PASS
     - a345707 (frozen)
     - +13.3
     - 0.0
     - +10.2 (FF), +22.0 (SS)
     - 0
     - 0
     - 5,616.8 cells, 55.4% (sign-off)
   * - `r09 <r09_studies_on_r08.rst>`_
     - studies on r08's database (power by unit, clock report, floorplan check, views, model)
     - a345707 (frozen)
     - +13.3 (r08)
     - 0.0
     - +10.2 (r08)
     - 0
     - 0
     - no new layout
   * - `r10 <r10_clean_frozen_rtl.rst>`_
     - clean checkout, stopped in detailed routing
     - a345707 (frozen)
     - +12.8 at global route
     - n/a
     - +10.7 at global route
     - 0
     - not finished
     - 36,696 placed cells, 4,929.5 um2
   * - `r11 <r11_release_attempt.rst>`_
     - clean make signoff, failed in ECO round 2 (tool crash), 1,199 markers after round 1
     - 5e2ee9e (drain gate, reverted)
     - -33.9 at final, -0.1 after ECO round 1 (flow)
     - -164.0 at final
     - n/a
     - 0
     - 0 at final, 1,199 after ECO round 1
     - 42,285 cells, 5,668.7 um2, 55.0% at final
   * - `r12 <r12_clean_signoff.rst>`_
     - clean make signoff, SIGNOFF PASS with the release bars (release 1.0)
     - a345707 (frozen)
     - +7.5 at final, +19.9 signed off
     - 0.0
     - +2.9 at final, +9.4 signed off
     - 0
     - 0
     - 41,988 cells, 5,632.3 um2, 55.5%
   * - `r13 <r13_release_1_1_attempt.rst>`_
     - two clean make signoff runs of the release 1.1 candidates: the first stopped in routing,
       the second at ECO round 1 (RSZ-0074)
     - 0842165, 556e0bb (macro clock gates)
     - -28.4 at final
     - -156.3
     - +3.6 at final
     - 0
     - 0 router markers
     - 40,544 cells, 5,426.2 um2, 53.7% at final
   * - `r14 <r14_release_1_1_run.rst>`_
     - release run of 253b83e (ECO fix 425b09d pulled in): SIGNOFF FAIL on setup at SS and
       port skew, power targets met
     - 0842165 (macro clock gates)
     - -33.5 at final, -22.4 signed off
     - -112.7 at final
     - -10.4 at final, +8.7 in sign-off
     - 0
     - 0
     - 40,739 cells, 5,446.9 um2, 54.5%
   * - `r15 <r15_global_route_balance.rst>`_
     - trials of clock balancing on global routes on r14's placement; the routing-stage version
       (ff90e5a) taken through both ECO rounds: SIGNOFF FAIL on 20 open nets and the record
     - 0842165 (macro clock gates)
     - -2.5 at final, +11.6 signed off
     - -4.7 at final
     - +0.9 at final, +6.5 in sign-off
     - 0
     - 0 router markers; 20 open nets in sign-off
     - 5,447.9 um2 (sign-off)
   * - `r16 <r16_release_1_1_run.rst>`_
     - release run of fcbe866, uninterrupted, 4 h 7 min: SIGNOFF FAIL on setup at SS only; every
       own check and every other release 1.1 target met
     - 0842165 (macro clock gates)
     - -1.2 at final, -7.6 signed off
     - -2.1 at final, -7.6 signed off
     - +0.5 at final, +11.9 in sign-off
     - 0
     - 0 router markers, 0 open nets
     - 40,771 cells, 5,448.3 um2 (sign-off)
   * - `r17 <r17_release_1_1_run.rst>`_
     - release run of 0fbd077, uninterrupted, 3 h 44 min: SIGNOFF FAIL on setup at SS only, now on
       the receive header check; every own check and every other release 1.1 target met
     - 0842165 (macro clock gates)
     - +0.1 at final, -2.0 signed off
     - 0.0 at final, -4.0 signed off
     - -1.6 at final, +11.7 in sign-off
     - 0
     - 0 router markers, 0 open nets
     - 40,785 cells, 5,450.2 um2 (sign-off)
   * - `r18 <r18_release_1_1_run.rst>`_
     - release run of 0847ead (balancing without over-long chains), uninterrupted, 3 h 45 min:
       SIGNOFF FAIL on setup at SS only, by 1.4 ps on the header check; every own check and every
       other release 1.1 target met
     - 0842165 (macro clock gates)
     - -11.5 at final, -1.4 signed off
     - -21.7 at final, -2.3 signed off
     - -10.8 at final, +10.5 in sign-off
     - 0
     - 0 router markers, 0 open nets
     - 40,099 cells, 5,386.5 um2 (sign-off)
   * - `r19 <r19_release_1_1_run.rst>`_
     - release run of 70cae98 (ECO exact pass with the capture register's clock delay cells),
       uninterrupted, 3 h 1 min: SIGNOFF PASS with the release bars; release 1.1. Setup at SS
       +6.5 ps misses release 1.1's +15 ps (listed); every own check and every other target met
     - 0842165 (macro clock gates)
     - -11.5 at final, +6.5 signed off
     - -21.7 at final, 0.0 signed off
     - -10.8 at final, +8.4 in sign-off
     - 0
     - 0 router markers, 0 open nets
     - 40,102 cells, 5,386.5 um2 (sign-off)
   * - `r20 <r20_revision_2_eco_trials.rst>`_
     - revision 2 ECO trials on release 1.1's database (not a release run); the start database
       rebuilt from a fresh clone with r19's checksum
     - revision 2 patch set (eco/eco1)
     - T8: +5.0 in sign-off (+6.5 in release 1.1)
     - T8: 0.0
     - T8: +8.5 at FF in sign-off
     - 0
     - T8: 0 router markers, 59 corner-spacing markers in sign-off's routing check (open)
     - T8: 280 cells added, 0 moved, removed or resized
   * - `r21 <r21_release_1_2_run.rst>`_
     - release 1.2 run: ``make eco1-signoff`` in a fresh clone (598d1c4, ECO routing of b3902ab);
       SIGNOFF FAIL on routing, drc and the setup goal, 26 checks passed; the rebuilt release 1.1
       database is not r19's
     - revision 2 patch set (eco/eco1)
     - +3.6 in sign-off (start database +3.4)
     - 0.0
     - +8.2 at FF, +7.8 at SS in sign-off
     - 0
     - 9 corner-spacing markers in sign-off's routing check, 1 in the DRC deck (open)
     - 268 cells added, 0 moved, removed or resized; 547 nets routed again
   * - `r23 <r23_release_1_1_1_run.rst>`_
     - release 1.1.1 run: ``make signoff`` in a fresh clone of 4a83df0, uninterrupted, 3 h 47 min:
       SIGNOFF PASS with the release bars; core_clk skew 97.7 ps misses release 1.1's 70 ps
       (listed)
     - 4a83df0 (register bridge mended)
     - +33.4 at final, +29.8 signed off
     - 0.0
     - -1.3 at final, +12.4 in sign-off
     - 0
     - 0 router markers, 0 DRC
     - 40,464 cells, 5,440.7 um2 (sign-off)
