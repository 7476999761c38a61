r05 First routed layout and GDS
===============================

``make route`` and ``make final`` from r04's database (RTL of commit 0b7e863): detailed route on
M1 to M7, antenna repair, fill, the final database, netlist, DEF, parasitics at SS, TT and FF
and the GDS streamed with the platform's layer map. Detailed routing took 66 minutes on 8
threads (3,971 s for the whole route stage), from 15,635 violations after the first pass to
none after the sixth stubborn-tiles iteration.

.. image:: img/r05_final.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (with taps, fill excluded)
     - 40,428
   * - Cell area
     - 5,463.0 um2
   * - Utilization
     - 53.9%
   * - Detailed-route violations, antenna violations
     - 0, 0
   * - Setup at SS, func (stage's own OpenSTA, extracted parasitics)
     - WNS -24.2 ps, TNS -36.2 ps, 5 endpoints
   * - Hold at FF, func and shift
     - +1.3 ps, no failing endpoint
   * - Hold at SS, func
     - -0.3 ps
   * - core_clk latency and skew at SS
     - 466 ps, 135 ps; port registers within 47.8 ps of the mean arrival
   * - Setup at SS, shift
     - +960 ps

The five failing endpoints::

    tx_tready -> u_tx_egress.u_out_gate.u_icg (clock gating check)   -24.22
    rx_tdata[28] -> u_rx_ingress.rx_tready                           -5.25
    rx_tdata[28] -> u_rx_ingress.e0_ok                               -4.43
    u_lane.subtract -> u_lane.fraction[17] (pair 2, lane 1)          -2.04
    rx_tdata[28] -> u_rx_ingress.drain_wait                          -0.27

The worst is new with the tree. ``tx_tready`` enters the enable of the clock gate in front of
tx_egress's output register, and that gate sits about 320 ps into the tree while the port's
590 ps budget counts from the registers' mean arrival of about 500 ps, so the enable arrives
after the gate's own clock edge. The fix belongs in the RTL: the output register's gate must
not depend on ``tx_tready`` (load through a data hold instead), which the plan allows
("tx_tready only into flops"). The three ``rx_tdata`` paths are the header check on the bus, as
at placement.

A whole ``signoff run signoff/inr_slice.toml`` on this layout (commit 7f14976 with the pending
list of b55eca9) took 7 minutes on 12 cores and ended::

    OPEN  electrical   8 of 13 items passed, 103 s
    OPEN  slack        33 of 36 items passed, 104 s
    OPEN  clocks       14 of 16 items passed, 244 s
    OPEN  ir           0 of 2 items passed, 309 s
    PASS  drc          3 of 3 items passed, 394 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN inr_slice (not signed off): 24 passed; open: ir, slack, clocks, electrical, record

Every other check passed, among them lvs, gatesim, equiv, rtl, crossings, routing, power,
constrained, sdc, coverage and mutants. The open items, with their figures, are in
signoff/pending. The worst IR drop (VDD 14.98%) comes from the grid, whose VDD reaches the
block edge through one M7 pin shape against 33 for VSS.
