r08 Second ECO round, SIGNOFF PASS
==================================

The second ECO round (flow/eco.tcl of commit d55c311 with ``FLOW_ECO_SOURCE=eco``) on r07's
database, with the SPEF files of r07's sign-off run, then a whole
``signoff run signoff/inr_slice.toml --record``. The round was started with
``flow/run_stage.sh 8 eco2 flow/eco.tcl`` rather than ``make eco2``, because make would first have
rerun the first round, whose script had changed since r07. The GDS, the stage's timing and the
clock-slew check were run with the commands of their make rules. The round took 3,019 s on
8 threads, most of it in detailed routing (672 violations after the first pass, none at the end).

.. image:: img/r08_eco2.png
   :width: 600

The new port-skew trim measured the six late-clocked stream-input registers at SS, on sign-off's
parasitics (the flow's mean arrival is about 30 ps later than sign-off's, but the differences
agree)::

    u_rx_ingress.expect_header  56.3 ps after the mean, setup slack 315.2 ps
    u_rx_ingress.e0_hold        54.8 ps after the mean, setup slack 135.6 ps
    u_rx_ingress.drain_wait     53.5 ps after the mean, setup slack  34.6 ps
    u_rx_ingress.e0_valid       53.5 ps after the mean, setup slack 285.4 ps
    u_rx_ingress.rx_tready      52.3 ps after the mean, setup slack  23.9 ps
    u_rx_ingress.first_pending  52.4 ps after the mean, setup slack 215.2 ps

It took four of them off their skew buffers and kept ``drain_wait`` and ``rx_tready``, whose
slack the buffers still serve. Repair then changed one cell, and 27 nets were routed again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r07
     - r08
   * - Setup at SS / TT / FF, func
     - +13.1 / +146.6 / +218.4 ps
     - +13.3 / +149.4 / +218.2 ps
   * - Hold at SS / TT / FF, func and shift
     - +27.4 / +18.7 / +9.3 ps
     - +22.0 / +16.0 / +10.2 ps
   * - Setup at SS, shift
     - +1,027.9 ps
     - +1,027.9 ps
   * - Port registers about the mean arrival at SS
     - 59.0 ps (over 58.8)
     - 57.4 ps (``drain_wait``)
   * - Clock-pin slew at TT
     - 35.7 ps
     - 35.6 ps
   * - IR drop VDD, VSS
     - 1.02%, 1.05%
     - 1.02%, 1.05%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 violations), pass (0 opens, 0 shorts)
   * - Cells with taps, cell area, utilization (sign-off)
     - 41,860, 5,617.6 um2
     - 41,857, 5,616.8 um2, 55.4%
   * - Power in the workload run (TT)
     - 73.2 mW
     - 73.2 mW, of which 56.3 mW in the macros

Sign-off ended with::

    PASS  slack        36 of 36 items passed, 106 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  ir           2 of 2 items passed, 307 s
    PASS  drc          3 of 3 items passed, 313 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on this database (``make checks``, and the clock-slew check at three
corners in both modes) all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power-share
     - idle 5.9% (at most 15%), partial 44.5% (at most 45%) of 16.725 mW
   * - gated-share
     - 99.6% of 4,758 flops behind clock gates
   * - slvt-share
     - 12.1% of 41,857 standard cells
   * - scan-shift
     - 9 of 9 chains shift, 587 to 588 flops on core_clk, 57 on cfg_clk
   * - reset-x
     - no unknown control output after reset (1,630 core_clk and 186 cfg_clk edge checks)
   * - crc-buffer
     - 2,304 buffer words match the model
   * - clock slew, every tree pin
     - worst sink 50.7 ps at SS, 36.2 ps at TT, 33.2 ps at FF; no tree pin over its Liberty limit

The floorplan check on this database passes every item but the chain items, which cannot trace
the chains through the hold buffers between scan flops. The scan-shift simulation judges the
chains instead, and ``make signoff`` now leaves the chain items out there.

Partial load at 44.5% of full load and a port skew of 57.4 ps against 58.8 ps are the smallest
margins of the block.
