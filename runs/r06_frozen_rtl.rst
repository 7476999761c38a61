r06 Frozen RTL, routed, with the grid fixed
===========================================

``make final`` from synthesis (RTL of commit a345707, flow of commit 8f2b4c4) on 8 threads, then a
whole ``signoff run signoff/inr_slice.toml`` on the final database (sign-off configuration of
8f2b4c4, files still naming the final stage). The stages took 75 s (synthesis), 247 s (global
placement), 334 s (clock tree) and 3,898 s (routing, of which detailed routing about an hour).

.. image:: img/r06_final.png
   :width: 600

Three changes came from r05. The output register of tx_egress now has its clock gate opened
whenever a beat waits, and ``tx_tready`` only selects between loading and holding, so the port no
longer meets a gate's enable. A lane's ``subtract`` flop no longer also drives the carry input of
the 27-bit prefix tree (the +1 enters through the left operand's low bit, which is always zero),
which removed a fanout of 67 from the path that missed by 7.8 ps in a second routing of the r05
RTL. The grid's M7 straps were 16 nm off their tracks, so pdngen had dropped every VDD strap beside
a host-bus obstruction, and the 2 um macro halo stripped the via stacks from the rails along the
macro edges. Both are fixed, and the macros got their own M5 straps. The flow also buffers every
data port and keeps 20% slew and capacitance margin and 15 ps of setup and hold margin through the
global-route repair.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r05
     - r06
   * - Setup at SS, func
     - -24.2 ps, 5 endpoints
     - +12.6 ps (``tx_tready`` to ``tx_tdata[103]``)
   * - Hold at FF, func and shift
     - +1.3 ps
     - -8.0 ps, 4 endpoints into ``u_undo_log.g_undo[0]``'s write data
   * - Hold at SS
     - -0.65 ps
     - +26.2 ps
   * - Clock-pin slew at TT
     - 85.5 ps on 12 pins
     - 36.0 ps
   * - Port registers about the mean arrival at SS
     - 47.8 ps
     - 58.5 ps (58.8 allowed)
   * - IR drop VDD, VSS
     - 14.98%, 2.65%
     - 1.02%, 1.05%
   * - Data slew over 0.32 ns, unbuffered ports
     - 17 pins, 17 ports
     - 0, 0
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 violations), pass
   * - Cells with taps, cell area, utilization (flow)
     - 40,428, 5,463.0 um2, 53.9%
     - 41,827, 5,614.3 um2, 54.7% (sign-off reads 55.4%)
   * - Power in the workload (TT)
     - not recorded here
     - 73.2 mW, of which 56.3 mW in the macros

Sign-off ended with::

    FAIL  slack        34 of 39 items passed, 119 s
    FAIL  clocks       16 of 17 items passed, 274 s
    FAIL  ir           2 of 4 items passed, 348 s
    SIGNOFF FAIL inr_slice (not signed off): 24 passed; failed: ir, slack, clocks, electrical; open: record

Apart from the FF hold misses, every failure is a pending row whose item now passes ("nothing
fails under the pending row ... remove the row"). The hold misses are new. Global route had
+8.4 ps of hold with the 15 ps margin, and detailed routing took it to -8.0 ps on four of the
lane-to-undo-log write-data paths of ``g_pair[1]``, which end at the undo macro 0 pins on its left
edge. They are left to the ECO stage (r07).

The port skew of 58.5 ps against 58.8 ps comes from ``expect_header`` in rx_ingress, one of the
registers that the tree stage clocks up to 45 ps late for the header check into ``rx_tready``.
It passes, but with almost no room.
