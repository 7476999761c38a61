r11 Clean-checkout make signoff with the drain's read-data gate, failed in the second ECO round
===============================================================================================

``make signoff`` in a fresh clone of commit 5e2ee9e (the frozen RTL with the drain's read-data
gate, the flow of r10) with an empty build folder, on 8 threads. It ran 11,627 s and failed: the
first ECO round ended with 1,199 router markers, and the second round crashed in OpenROAD's setup
repair after 58 s, so no sign-off run was made. The drain change was reverted afterwards (commit
720734a) and the ECO script changed (see the end).

.. image:: img/r11_final_units_small.png

.. list-table:: Stages of r11
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed placement
     - 668
     - 36,842 placed cells, 4,953.1 um2, setup at SS -2.0 ps (r06: 36,696 cells, -1.9 ps)
   * - tree
     - 370
     - header-check registers +35.0 ps after the mean (sign-off's measure, SS), no skew buffers
   * - route
     - 5,205
     - global-route overflow 0, 0 router markers, 0 antenna violations
   * - final
     - 33
     - 42,285 cells, 5,668.7 um2, 55.0%; setup at SS -33.9 ps on its own SPEF
   * - ECO round 1
     - 4,716
     - 102 cells changed, 607 nets routed again, 1,199 markers left
   * - ECO round 2
     - 58
     - OpenROAD crashed (signal 11) in repair_timing

Timing of the final stage
-------------------------

The flow's repair at global route had left +12.8 ps, and the extracted final stage read -33.9 ps at
SS. The worst path is ``tx_tready`` to the transmit output register, where one OA211x2 drives a
24 fF wire to its flop::

    1070.1 v tx_tready (in)
    1119.1 v input2925/Y (BUFx2_ASAP7_75t_R)          8.3 fF
    1232.2 v _61179_/Y (OR2x2_ASAP7_75t_SL)          19.9 fF, fanout 11
    1292.0 v place2589/Y (BUFx10_ASAP7_75t_L)        42.7 fF, fanout 54
    1474.1 v _61521_/Y (OA211x2_ASAP7_75t_R)         24.0 fF, 149.3 ps
    1561.0 v u_tx_egress.tx_tdata[78]$_DFFE_PP_/D    required 1527.1, slack -33.9

The header check read -13.2 ps into ``rx_tready`` and -11.8 ps into ``drain_wait``, with both
registers about 35 ps after the mean. On r08 the same path into ``tx_tdata`` had +13.3 ps with a
25.2 fF wire after an OA211x2 of the same mux. The output flops sit at the east edge by their
ports, and the hold-or-load mux of each bit is placed near the data it selects, so the mux drives
the long wire. A register slice on ``tx_tready`` would not remove this fanout, since every output
must come straight from a flop and each output flop must hold or load on ``tx_tready`` in the
same cycle. The ECO's repair, with a 20 ps margin, brought the flow's worst setup slack to -0.1 ps
before the second round.

ECO round 1
-----------

The round took the changed cells' nets and those of their same-row neighbours (607 nets, against
896 for 33 cells in r07). In the third routing pass two scan inputs had no access point
(DRT-1231)::

    [ERROR DRT-1231] Pin u_context_table.g_context\[7\].context_count_minus1\[0\]$_SDFFE_PN0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_tx_egress.tx_tdata\[26\]$_DFFE_PP_/SI does not have access point

The script took up those two nets' wires and started the router again in the same session. The
second start began with 4,306 markers instead of 3,106, and passes 5 to 64 left 1,199 markers
(1,118 metal spacing on M1 and M2, mostly clock nets against the supply rails) that no pass
touched. The round therefore took longer than r07's (4,716 s against 3,910 s), not shorter.

ECO round 2
-----------

The second round started from those markers (250 nets) and crashed in its first setup repair::

    7# rsz::Resizer::stitchTrees(...)
    8# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    10# rsz::UnbufferMove::doMove(sta::Path const*, float)
    Signal 11 received

make then ran the own checks on the first round's database, where the partial-load share
failed::

    FAIL power_share: idle 5.9% (at most 15%), partial 45.1% (at most 45%) of full load 16.569 mW

Power with the drain's gate
---------------------------

``make power`` on the final stage (clean, before the ECO):

.. list-table:: Standard-cell power at TT, mW
   :header-rows: 1

   * - Load
     - r08 (no gate)
     - r11 final (gate)
   * - full, BF16
     - 16.726
     - 16.554
   * - partial, FP32 (seeds 1, 2, 3)
     - 7.445 (44.5%, 44.6%, 44.5%)
     - 7.464 (45.1%, 45.1%, 45.1%)
   * - idle (seeds 1, 2, 3)
     - 0.980 (5.9% each)
     - 0.975 (5.9% each)
   * - tx_egress (holds the drain's cone)
     - 0.459 full, 0.663 partial
     - 0.316 full, 0.699 partial

The gate saved its power at full load, where receive reads toggle the drain's cone on every
cycle, and nothing at partial load, where the drain pushes beats in about a quarter of the cycles
and the cone is in use. So the share rose over the limit, and the change was reverted. The partial
share must instead come down through power that stays at every load: the clock tree's delay
buffers (0.463 mW at every load on r08) and the macros' clock pins.

Changes after this run
----------------------

flow/eco.tcl (commit 5269050) no longer restarts the router in the same session: a pin without an
access point fails the stage. It takes the wires of every cell within 1 um of a changed one
again, as r07 and r08 did, and its setup repair skips buffer removal.

The changed script was tried on this run's final stage (stage ``eco_fix``, 8 threads). The repair
changed the same 102 cells, the wider selection routed 2,598 nets again, and the third routing
pass stopped at the same pin after 2,153 s::

    [INFO DRT-0199]   Number of violations = 5504.
    [INFO DRT-0199]   Number of violations = 1321.
    [ERROR DRT-1231] Pin u_tx_egress.tx_tdata\[26\]$_DFFE_PP_/SI does not have access point

So the stop does not come from the nets left unrouted around the changed cells. After the repair's
placement (written for a look, not routed) the flop stands at x 120.258 to 121.608 um, y 52.920,
four sites from the row-end tap cells at the undo macro's west edge (x 121.824), with an unchanged
hold buffer four sites to its west; its scan input net (``_01364_``) keeps its old wire. Why the
router finds no access point there in its third pass has not been found. The stage now fails
there, as it should, instead of writing a database with markers.
