r09 Studies on the r08 database
===============================

No new layout. The project's new scripts were run on the signed-off database of run r08
(build/flow/eco2/eco2.odb, RTL a345707) to find the causes of its thin margins before the next
full runs. Each section names the command and the commit that holds it.

Parasitics of the ECO
---------------------

The ECO of r08 read the SPEF files that r07's sign-off run had left in build/signoff, so a clean
``make signoff`` could not rebuild it. We compared the flow's own extraction of eco2.odb with
sign-off's extraction of the same database::

    cmp build/signoff/inr_slice/parasitics/SS.spef build/flow/eco2/slow.spef
    ... differ: byte 54, line 3        (the *DATE line; both files 81,843,129 bytes)

Only the date line differs, so from commit a1fec75 the ECO reads the source stage's own SPEF files
and nothing outside make's stages.

Power by unit (``make power``, commit 07120ac)
----------------------------------------------

Standard cells at TT with the extracted parasitics, from window SAIF files of the gate-level
bench on the same netlist. Each cell counts in the unit that scripts/cell_units.tcl gives it
(its RTL name, else the nearest unit in its fan-out), and clock gates and buffers count in the
unit they serve alone.

.. list-table:: Standard-cell power by unit, mW (r08)
   :header-rows: 1

   * - Unit
     - Full (BF16)
     - Partial (FP32)
     - Idle
   * - rx_ingress
     - 2.401
     - 1.352 (56%)
     - 0.037
   * - hazard_ctrl
     - 0.391
     - 0.264 (68%)
     - 0.001
   * - context_table
     - 0.073
     - 0.053 (74%)
     - 0.040
   * - acc_buffer
     - 2.023
     - 0.904 (45%)
     - 0.331
   * - lane pairs 0 to 3
     - 2.486, 2.613, 2.608, 2.631
     - 0.833, 0.892, 0.880, 0.891 (34%)
     - 0.017 each
   * - undo_log
     - 0.527
     - 0.183 (35%)
     - 0.033
   * - drain
     - 0.037
     - 0.063 (170%)
     - 0.002
   * - tx_egress
     - 0.459
     - 0.663 (144%)
     - 0.009
   * - reg_bridge, reg_file, top
     - 0.034
     - 0.024
     - 0.017
   * - clock tree shared by several units
     - 0.443
     - 0.443 (100%)
     - 0.443
   * - Total
     - 16.726
     - 7.445 (44.5%)
     - 0.980 (5.9%)

Two further seeds gave 44.6% and 44.5% at partial load and 5.9% twice at idle, a spread of
0.1 points. What does not follow the load:

* The clock distribution, about 0.83 mW at every load: the shared root (0.443 mW) and the
  ungated branch to the accumulation macros (0.326 mW). Inside it, the tree builder's 137 BUFx12
  delay buffers take 0.463 mW.
* The drain's rounding, beat muxes and transmit register inputs take the macros' raw read data,
  which toggles on every receive read: skid entry 0's data inputs toggled 31,853 times at partial
  load for 165 captures. The cone takes 0.323 mW at partial and 0.294 mW at full load.
* The macros' clock pins are never gated (1,999 edges in the idle window with no read or write).
  Gating them would save about 0.156 mW at partial load, but it changes how the tree stage hangs
  the macros, so it was left for later.

The pipeline registers, the forward muxes and the undo-log write data were suspected and are
clean: e0, e1 and e2 are clocked once per beat, the forward mux's register inputs toggle as often
as its outputs, and the undo macros' write data moves about 31 bits per write. The drain's read
data is now gated (commit 5e2ee9e), the largest item that the RTL can fix.

Clock arrival (``make clock-report``, commit 196c664)
-----------------------------------------------------

The report takes the arrival as the port budgets do, midway between early and late latency, and
gives sign-off's figures: core_clk mean 436.5 ps and skew 142.3 ps at SS (TT 312.7 and 110.4, FF
244.0 and 92.4).

.. list-table:: core_clk arrival by group at SS (r08), ps
   :header-rows: 1

   * - Group
     - Sinks
     - Min / mean / max
     - Mean from the flop mean
   * - all flops
     - 4,701
     - 384.2 / 436.5 / 526.5
     - 0
   * - behind two gates
     - 3,789
     - 384.2 / 424.9 / 472.7
     - -11.6
   * - behind one gate
     - 900
     - 415.1 / 484.6 / 526.5
     - +48.1
   * - ungated
     - 12
     - 470.3 / 476.2 / 493.8
     - +39.8
   * - header-check registers
     - 6
     - 470.3 / 478.3 / 493.8
     - +41.8 (``drain_wait`` +57.4)
   * - macro clock pins
     - 18
     - 433.3 / 452.2 / 470.9
     - +15.7

The 142 ps come from the tree builder's latency balancing. The earliest flop (a lane pair's
history register) passes two gates and four tree buffers below the shared trunk, 227.5 ps. The
latest (the first read register bank) passes ten BUFx12 delay buffers (275.1 ps), one gate and two
buffers, 369.8 ps, where the delay buffers stand in for one gate level and two buffers worth about
127 ps. Sixteen context gates, four read-register gates and the sweep gate sit the same way behind
8 to 12 delay buffers. Of the 3,024 hold buffers, about 308 are charged to positive skew; most of
the rest sit on scan-shift paths between neighbouring flops and on the lanes' paths into the
macros, which need them at any skew.

At the tree stage the six header-check registers already sat 61.3 ps after the mean, and routing
moved them 3 ps closer, not later. Their lateness came from the tree stage itself: its skew
buffers took them to +35 ps by its own measure, and the macros then hung on the same branch
added about 22 ps. The flow's own figure at the tree stage was the late arrival with both corners
loaded and before the macros were hung, which is why it read 35 ps where sign-off reads 61 ps.

A trial of the tree stage (build only, not routed) that removes each delay buffer whose
registers sit more than half its delay after the mean took 24 of the 137 away and brought the SS
skew at the tree stage from 124.9 to 77.8 ps, with 2,192 hold buffers against 2,202. It was not
taken into the runs that follow, because it gains little hold and a full run takes 3.5 hours.

Floorplan check (commit 682a558)
--------------------------------

.. list-table:: Floorplan check on eco2.odb of r08
   :header-rows: 1

   * - Item
     - Before
     - After
   * - utilization
     - 93.8% (fillers counted)
     - 54.7% (274,027 fillers and taps left out)
   * - slvt_share
     - 10.0% of 311,236 cells
     - 12.1% of 41,857 logic cells
   * - chain, chains_complete
     - FAIL, 0 of 4,758 flops traced
     - PASS, 9 chains (587 to 588 and 57 flops) through 11 to 332 buffers each
   * - verdict
     - FAILED, 10 failures
     - PASSED

``make check-floorplan-faults-routed`` fails the check at its item on each of five bad copies of
the routed database::

    FAIL chain           3: 100 flops on core_clk, 47 buffers and inverters, 0 of 100 links invert, ends at nothing
    FAIL chains_complete 4270 of 4758 scan flops in the 9 chains, 0 in more than one
    FAIL chain           7: 588 flops on core_clk, 164 buffers and inverters, 1 of 589 links invert, ends at scan_out[7]
    FAIL slvt_share      36.0% of 41857 logic cells, at most 35%
    FAIL utilization     54.6% at the floorplan, target 52%, now 54.7% (logic cells and macros over the core, ...)

On the SLVT fault the old count read 13.2% of 311,236 cells and passed.

Hand-off views (``make views``, commit 9937545)
-----------------------------------------------

write_timing_model ignored the derates, counted the 10 fF output load twice and gave one
clock-to-output arc, so its raw SS model was up to 148 ps off the block's own timing. The
Liberty views are corrected after it to the block's signed-off port timing. ``make check-views``
passed its 18 items on r08: 1,400 port figures on 350 ports within 0.00 ps of the block's own
timing at each corner, all 383 LEF pins equal to the DEF in name, layer, side and shape, and no
LEF shape within 0.032 um of a host-bus wire. ``make check-views-fault`` fails at host_bus,
lef_pins and port_timing_ss on three damaged copies.

Pipeline model (``make model``, commit de7f0d5)
-----------------------------------------------

The pipeline model read one drain row per cycle. It now reads, clears and reserves transmit slots
as the RTL does, and passes with 800,561 states in 200 s for both models. It showed that the
drain's 8-cycle wait has four cycles of margin (a wait of 3 fails), and ``make model-mutants``
caught all 25 planted faults.
