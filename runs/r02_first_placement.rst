r02 First placement at 850 MHz
==============================

The flow from synthesis through detailed placement (``make place``) on the RTL of commit
ba30e84 as it stood in the working tree, which also held an unfinished change to the drain's
read scheduling. The next recorded run repeats this from a committed RTL.

.. image:: img/r02_place.png
   :width: 600

The floorplan stage sized the core from the scan netlist's area (4,719.7 um2, 8% over
synthesis) and the macros (5,056.1 um2) at 52% and 1.6:1: core 173.664 x 108.000 um, die
177.984 x 112.320 um. The eight buffer macros stand in columns along the north and south
edges with the lane pairs' logic between them, the undo macros face each other in the east
half, and drain and transmit take an east strip. Receive logic fills the west, as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps)
     - 33,006
   * - Cell area
     - 4,542.3 um2
   * - Utilization
     - 51.2%
   * - SLVT share
     - 13.1%
   * - Setup WNS, TNS at SS
     - -3.7 ps, -3.7 ps, one endpoint; 19 more within 59 ps
   * - Scan chains
     - 8 of 584 or 585 flops on core_clk, one of 57 on cfg_clk

The one failing endpoint and all 19 near it run from ``rx_tdata`` into the ``rx_tready``,
``drain_wait`` and ``e0_block_mask`` flops of rx_ingress::

    1         -3.7      port rx_tdata -> u_rx_ingress
                        (rx_tdata[27], u_rx_ingress.rx_tready$_SDFF_PN0_/D)

This is the header check on the bus (17 range compares into the ``rx_tready`` flop), which
starts 470 ps into the cycle. It is the one logic path from the receive inputs that the
specification allows, and it is within the 5% target (-59 ps). The adder stages and the
forward loop do not appear among the worst paths. Hold at FF with ideal clocks was about
-9 ps on the port-to-boundary flops, before any hold repair.

Not checked in this run: clock tree, hold repair, routing, parasitics.
