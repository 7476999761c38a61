r01 Trial synthesis of the full RTL
===================================

The first synthesis of the whole RTL with LANES = 8 and all ten macros, by ORFS at the WC
corner with LVT, RVT and SLVT cells, an empty adder map and ``-noabc`` (flow/config.mk). The
RTL was that of commit bdc12a0, which builds only LANES = 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 35,292
   * - Cells without buffers and ties
     - 31,501
   * - Cell area
     - 4,311.7 um2
   * - Flops
     - 4,519
   * - Clock gates
     - 140
   * - SLVT share of cells
     - 17.7%

The plan sizes the block at about 50,000 placed cells, which include about five hold buffers
for each of the 1,428 macro inputs (review finding R9). That estimate is 35,292 + 7,140 =
42,432 placed cells, 15% under the plan. LANES = 8 is already the largest count that the
specification allows, and LANES = 4 would halve the BF16 rate below the 108.8 Gb/s goal, so
LANES stays at 8 and the block is smaller than planned. No logic was added to reach a size.

The synthesized area (4,312 um2) is a third under the plan's estimate of 6,500 um2, so the
outline at 52% utilization is smaller than the plan's 189 x 118 um (see r02).
