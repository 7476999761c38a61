r10 Clean checkout of the frozen RTL with the new flow, stopped
===============================================================

``make signoff`` in a fresh clone of commit 8b19dc4 (RTL a345707, frozen), with an empty build
folder. The flow was the first that reads only committed files and make's own stages: the ECO on
the final stage's SPEF files, no skew buffers on the header-check registers, no trim in the ECO,
and both ECO rounds inside make. It ran on 8 threads beside the release run r11 and was stopped
after 5,748 s in the third pass of detailed routing, so that r11 had the machine to itself.

Every stage up to the tree repeated r06's figures (36,696 placed cells, 4,929.5 um2, -1.9 ps of
setup at SS after placement), as a clean checkout should. The tree stage now reports the port
registers with sign-off's measure of the mean::

    u_rx_ingress.rx_tready$_SDFF_PN0_ 34.8 ps after the mean arrival of 460.5 ps at the slow corner
    u_rx_ingress.drain_wait$_SDFF_PN0_ 34.8 ps after the mean arrival of 460.5 ps at the slow corner
    u_core_reset_sync.meta$_DFF_P_ 43.8 ps after the mean arrival of 460.5 ps at the slow corner

.. list-table:: Tree stage, header-check registers against the mean (SS, sign-off's measure)
   :header-rows: 1

   * - Run
     - Skew buffers
     - At the tree stage
     - After routing
   * - r06, r08
     - BUFx12 on all six
     - +61.3 ps
     - +58.2 ps (final), +57.4 ps (r08, after the trim)
   * - r10
     - none
     - +34.8 ps
     - not reached

Global routing ended with no overflow, read from the router's report by the route rule
(``global_route_overflow 0``), and the repair on global-route parasitics left +12.8 ps of setup
and +10.7 ps of hold. The awk line that reads the overflow fails on a log without the router's
final congestion report (tried on an empty file, exit 1).

A trial of the new ECO script on r06's final database (stopped in the first routing pass, for the
same reason) changed 39 cells and routed 264 nets again, where r07's round had routed 896 for 33
cells, and no pin lacked an access point.
