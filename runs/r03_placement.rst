r03 Placement of the committed RTL with the drain's pair reads
===============================================================

The flow from synthesis through detailed placement (``make place``) on the RTL of commit
0b7e863, which reads and clears two drain beats a cycle (review finding R5). It repeats r02,
whose netlist came from an RTL tree in the middle of that change, so its drain was not wired.

.. image:: img/r03_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 35,604
     - 38,968
   * - Synthesized cell area
     - 4,374.7 um2
     - 4,707.5 um2
   * - Core (width x height)
     - 173.664 x 108.000 um
     - 177.120 x 110.160 um
   * - Placed cells (no taps)
     - 33,006
     - 36,071
   * - Placed cell area
     - 4,542.3 um2
     - 4,858.1 um2
   * - Utilization after placement
     - 51.2%
     - 50.8%
   * - SLVT share placed
     - 13.1%
     - 13.5%
   * - Setup WNS, TNS at SS
     - -3.7 ps, -3.7 ps
     - -2.0 ps, -2.0 ps

The pair reads cost about 3,400 synthesized cells (the extra BF16 rounders and the deeper
transmit skid buffer) and 330 um2, so the floorplan stage grew the core to keep 52% at the
floorplan (51.8%). The placed-cell estimate with five hold buffers a macro input is
38,968 + 7,140 = 46,108, still under the plan's 50,000 at the largest LANES allowed.

The worst paths are unchanged in kind: one endpoint fails and the next 19 lie within 59 ps, all
on the header check from ``rx_tdata`` into ``rx_tready``::

    1         -2.0      port rx_tdata -> u_rx_ingress
                        (rx_tdata[28], u_rx_ingress.rx_tready$_SDFF_PN0_/D)

Not checked in this run: clock tree, hold repair, routing, parasitics.
