r04 Clock tree and global route
===============================

``make cts`` and the global-route half of ``make route`` on the placed database of r03 (RTL of
commit 0b7e863). The tree is the project's own stage (flow/cts.tcl): one tree per clock from
its south-edge pin, the macros' clock pins taken off before the tree is built and hung on the
register tree after it, then the SDC sourced again with ``clock_tree_built`` set and setup and
hold repaired at SS and FF together.

After the tree, from the stage's own OpenSTA session (ideal wires replaced by the placement's
estimates, no extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup WNS, func
     - +1.1 ps, no failing endpoint
     -
   * - Hold WNS, func
     - +13.6 ps
     - +1.5 ps, no failing endpoint
   * - core_clk latency, skew
     - 489 ps, 130 ps
     - 273 ps, 83 ps
   * - core_clk port registers, spread about the mean arrival
     - 47 ps (380 registers, none over)
     - 38.5 ps
   * - cfg_clk latency, skew
     - 200 ps, 12 ps
     - 107 ps, 6 ps
   * - Shift mode setup WNS
     - +964 ps
     -

Global route ended with no overflow on any layer (usage M2 38.8%, M3 35.9%, M4 23.4%, M5
12.6%, M6 28.2%, M7 1.6%; the host-bus tracks carry nothing) and no antenna violation. Repair
after global route inserted 115 hold buffers and reported::

    worst slack max -31.07
    worst slack min 10.01

The 31 ps setup miss at global route rests on the global router's parasitic estimate; the
worst paths were not read in this run. Detailed routing started from this database; its
first iterations left 15,635, 2,154 and 1,550 violations, about ten minutes an iteration on
8 threads, so the routed figures are not part of this record.

Not checked in this run: detailed routing, extracted parasitics, the sign-off run.
