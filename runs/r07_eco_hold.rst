r07 ECO round for the FF hold misses
====================================

``make eco`` on r06's final database (flow of commit 783224a), with the SPEF files of r06's sign-off
run, then a whole ``signoff run signoff/inr_slice.toml --record`` on the ECO database. The round
ran repair_design, setup and hold repair with a 10 ps hold margin, then incremental global and
detailed routing of the changed nets and of every net on a cell within 1 um of a changed one. It
took 3,910 s on 8 threads, most of it in detailed routing, which went from 2,738 violations after
its first pass to none.

.. image:: img/r07_eco.png
   :width: 600

The first attempt stopped after routing, in filler placement (DPL-0050, no filler for the RVT
rows, since the stage offered only the LVT fillers), before it wrote its database. The stage now
fills with the same three flavours as the routing stage.

Repair found 36 hold endpoints under the 10 ps margin and inserted 32 hold buffers, plus one
buffer for slew. No setup repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r06
     - r07
   * - Setup at SS, func
     - +12.6 ps
     - +13.1 ps
   * - Hold at FF, func and shift
     - -8.0 ps, 4 endpoints
     - +9.3 ps
   * - Hold at SS
     - +26.2 ps
     - +27.4 ps
   * - Port registers about the mean arrival at SS
     - 58.5 ps
     - 59.0 ps, over the 58.8 ps bar (``expect_header``)
   * - IR drop
     - 1.05%
     - 1.05%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 violations), pass
   * - Cells with taps, cell area
     - 41,827, 5,614.3 um2
     - 41,860, 5,617.6 um2

Sign-off ended with::

    FAIL  clocks       15 of 16 items passed, 544 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL inr_slice (not signed off): 27 passed; failed: clocks

    port_skew/func/SS/core_clk | 0.059043 ns (at most 0.0588), u_rx_ingress.expect_header$_SDFFE_PN1P_/CLK
    at 0.4961, mean 0.437; 1 of 322 port registers over

The rerouting moved the six registers that the tree stage clocks late for the header check by
about half a picosecond, enough to take ``expect_header`` over the bar. Four of the six have far
more setup slack than their skew buffers give them (135 to 315 ps), and they are the subject of the
second round (r08).

The project's own checks (``make checks``) on this database all passed: idle 6.0% and partial
load 44.6% of 16.749 mW, 99.6% of 4,758 flops gated, 12.1% SLVT, 9 of 9 chains shift, no unknown
control output after reset, and the CRC-failure run's 2,304 buffer words match the model.
