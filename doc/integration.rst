=============================
inr_slice integration notes
=============================

The inr_slice is the receive-side in-network reduction slice of a 400G NIC, and the NIC places
four of them side by side under a host bus. A slice takes FP32 or BF16 vectors on a 128-bit
AXI4-Stream receive port on its west edge, adds them into a buffer of 256 rows of eight FP32 sums,
rolls back any packet that fails, and sends each finished reduction on a 128-bit transmit stream on
its east edge. Software reaches its registers through a request and acknowledge port on
``cfg_clk`` on the south edge, where the clocks, resets and scan pins also sit. The slice is one
flat ASAP7 block at 850 MHz with ten SRAM macros, and it routes on M1 to M7 only, leaving one M7
track in three and all of M8 and M9 to the parent.

The layout handed off is release 1.1.1, the routed database of run r23 that ``make signoff``
builds (build/flow/eco2/eco2.odb, with eco2.def, eco2.gds and the extracted SPEF of each corner),
which ended with SIGNOFF PASS under the release bars. Releases 1.0 (run r12) and 1.1 (run r19)
also ended with SIGNOFF PASS, and the README names the commit of each. Every table below that
holds a measured figure names its run, so that a later run replaces whole tables. What is
seen at the ports and registers is specified in the inr_slice interface specification, and the
derivation of the outline, pins, grid and budgets is in the inr_slice plan.

Release 1.1.1
=============

Release 1.1.1 (commit 4a83df0, run r23) is release 1.1 with the register bridge mended (see
`Resets`_): the bridge takes no request in the ``reg_ack`` cycle. ID still reads 0x494E_5201,
and the register map, ports, pins, outline, supply pins, layers, port budgets and constraints are
release 1.1's. The change alters the synthesised netlist, so the whole flow laid the block out
again: cell placement, clock tree, routing and every figure below differ from release 1.1's,
and ``make views`` writes them into the views' Liberty from r23's database. A parent that closed
against release 1.1's views should read them again.

.. list-table:: Release 1.1.1 figures (run r23)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` register mean arrival and skew (make clock-report)
     - 518.6 ps, 97.7 ps
     - 367.8 ps, 75.3 ps
     - 282.8 ps, 60.8 ps
   * - ``core_clk`` macro clock pins
     - 475.2 to 537.5 ps
     - 337.9 to 382.7 ps
     - 259.7 to 294.6 ps
   * - ``cfg_clk`` register mean arrival and skew
     - 173.6 ps, 7.8 ps
     - 122.2 ps, 6.4 ps
     - 93.9 ps, 5.2 ps
   * - ``core_clk`` port registers from the mean (sign-off clocks, limit 58.8 ps)
     - 40.3 ps (``u_tx_egress.tx_tdata[4]``)
     - 31.3 ps
     - 25.0 ps
   * - setup and hold slack, functional mode (sign-off slack)
     - +29.8 ps, +33.7 ps
     - +197.7 ps, +22.0 ps
     - +249.6 ps, +12.4 ps
   * - worst port slack of one slice read into a parent through its views (make check-views)
     - setup +35.7 ps, hold +52.9 ps
     - setup +204.5 ps, hold +30.6 ps
     - setup +252.3 ps, hold +17.0 ps

Static IR drop is 0.71% on VDD and 0.86% on VSS, and sign-off's workload run draws 54.7 mW at TT,
of which 38.2 mW is in the macros (estimate). The ``core_clk`` skew over the flops misses release
1.1's 70 ps target; it bounds no port budget.

Release 1.1
===========

Release 1.1 (commit 70cae98, run r19) also ended with SIGNOFF PASS under the release bars. It keeps
the outline, pins, supply pins, layers, port budgets and scan chain lengths of release 1.0, so those
tables hold for both releases. Its clock tree is new (gated macro clocks, balanced gate levels), so
the insertion delay, port timing, IR drop and power differ. The table below gives r19's figures for
what a parent budgets, and ``make views`` writes them into the views' Liberty from r19's database.
The later tables that name run r12 are release 1.0's.

.. list-table:: Release 1.1 figures (run r19)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` register mean arrival (make clock-report)
     - 513.6 ps
     - 364.5 ps
     - 280.8 ps
   * - ``core_clk`` registers, min to max, and skew
     - 485.5 to 552.0 ps, 66.4 ps
     - 334.8 to 390.8 ps, 56.0 ps
     - 252.4 to 309.2 ps, 56.8 ps
   * - ``core_clk`` macro clock pins
     - 474.4 to 525.5 ps
     - 332.3 to 374.3 ps
     - 252.3 to 288.4 ps
   * - ``cfg_clk`` register mean arrival and skew
     - 171.1 ps, 8.0 ps
     - 120.9 ps, 6.6 ps
     - 93.1 ps, 5.7 ps
   * - ``core_clk`` port registers from the mean (sign-off clocks, limit 58.8 ps)
     - 38.4 ps (``u_core_reset_sync.q``)
     - 25.0 ps
     - 23.0 ps (``u_tx_egress.skid_count[1]``)
   * - setup and hold slack, functional mode (sign-off slack)
     - +6.5 ps, +19.1 ps
     - +169.0 ps, +16.7 ps
     - +225.7 ps, +8.4 ps
   * - worst port slack of one slice read into a parent through its views (make check-views)
     - setup +9.1 ps, hold +29.0 ps
     - setup +174.7 ps, hold +22.3 ps
     - setup +229.4 ps, hold +15.0 ps

The smallest setup margin is the receive header check, from ``rx_tdata`` into
``u_rx_ingress.drain_wait``, at +6.5 ps against release 1.0's +19.9 ps. The six header-check
registers sit 31.6 ps after the mean at SS. Static IR drop is 0.69% on VDD and 0.73% on VSS, and
sign-off's workload run draws 54.4 mW at TT, of which 38.2 mW is in the macros (estimate).

Revision 2
==========

Revision 2 (release 1.2, made as an ECO on release 1.1's database) adds TX_STALLS at 0x024 and
reads 0x494E_5202 at ID, whose low byte is the revision. Software tells the revisions apart by that
byte: revision 1 reads 0x494E_5201 at ID and 0 at 0x024, and ignores a write there. TX_STALLS
counts the cycles with ``tx_tvalid`` high and ``tx_tready`` low, and any write sets it to 0. The
interface specification gives its timing rules. The ports, pins, outline, supply grid and the other
registers are unchanged, and ``tx_tready`` gains one flop input, behind a buffer of its own at its
existing port buffer.

Revision 2 is not signed off (run r21 failed sign-off on routing, DRC and setup at SS; see the
README), so the tables below remain those of the releases. The views of revision 2 move the port
timing by a few picoseconds. Each column below is the Liberty figure of the SS view that ``make
check-views`` compares with the block's own timing (ps); r20's trial T8 is the ECO on release 1.1's
own database, and r21's ECO started from a rebuild of it that is not r19's.

.. list-table:: Port timing of the SS views (make check-views)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1 (r19)
     - revision 2, T8
     - revision 2, r21
   * - mean register arrival, ``core_clk``
     - 451.6
     - 453.1
     - 451.5
   * - ``tx_tready`` setup, hold
     - -36.2, 331.5
     - -34.9, 332.1
     - -34.1, 334.5
   * - ``rx_tdata[5]`` setup, hold
     - -247.3, 359.8
     - -248.7, 361.3
     - -245.3, 357.6
   * - ``tx_tdata[5]`` clock to output, max and min
     - 796.8, 694.5
     - 798.0, 695.6
     - 795.5, 693.3
   * - ``rx_tready`` clock to output, max and min
     - 798.6, 688.7
     - 799.5, 689.5
     - 795.9, 686.2
   * - ``reg_rdata[0]`` clock to output, max and min
     - 356.5, 310.5
     - 356.5, 310.5
     - 355.6, 309.5

The figures move by at most 1.5 ps on T8 and 3.0 ps on r21 against release 1.1's. A parent that
closes against release 1.1's views should keep that much margin at these ports; no budget changes.

Outline and layers
==================

The outline was fixed at RTL freeze and does not change between runs. The host-bus tracks are M7
tracks 0, 3, 6 and so on, counted from the die's first M7 track at 0.016 um, and the tech LEF gives
M7 a pitch of 0.064 um in the vertical direction. A group of three tracks is therefore 0.192 um
wide, and the die width is a whole number of groups and of placement sites (0.054 um). The least
common multiple of the two is 1.728 um, and the die width is 105 times that.

.. list-table:: Outline and M7 tracks (run r12, eco2.def)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die
     - 181.440 x 114.480 um (20,771.3 um2)
   * - core
     - 177.120 x 110.160 um, 2.160 um in from every die edge
   * - die width
     - 105 x 1.728 um, or 945 groups of three M7 tracks
   * - M7 tracks
     - 2,835 at x = 0.016 + 0.064 k um (k = 0 to 2,834)
   * - host-bus tracks
     - 945 at x = 0.016 + 0.192 m um (m = 0 to 944), each under an obstruction in the database
   * - M7 shapes of the block on host-bus tracks
     - 0 (floorplan check on eco2.odb, item host_bus_clear)
   * - signal wire on M7, M8, M9
     - 1,727 um, 0, 0 (sign-off routing)
   * - block wires above M7
     - 0 (sign-off routing, items top_layer and top_supply_layer)

Within a slice the host-bus tracks follow one another at 0.192 um, and the last M7 track of the die
lies 0.048 um inside its east edge. A slice whose origin lies a multiple of 0.192 um from the
parent's origin therefore has its M7 tracks on the parent's M7 grid (with the kit's offset of
0.016 um) and its host-bus tracks on the parent's tracks 0, 3, 6 and so on, so the host bus runs
straight over all four slices. A multiple of 1.728 um keeps the placement sites in line as well.
The placement rules that follow are these.

* Each slice origin lies on a multiple of 1.728 um from the parent's origin.
* Each slice is placed in N, or in FS, which mirrors only in y. Mirroring in x (FN or S) puts the
  block's M7 tracks 0.032 um, half a pitch, off the parent's grid.
* The stream pins are on the west and east edges (see `Pins`_), so slices that touch edge to edge
  leave the inner slices' ``rx_`` and ``tx_`` pins unreachable. On r12, 21 of the west M4 pins lie
  on the same track as an east M4 pin and would touch. The parent therefore needs a channel
  between slices for the stream wires, and a channel that is a multiple of 1.728 um wide keeps the
  first rule.

The block uses M1 for cell pins, M2 to M7 for signal and clock wires, and M1, M2, M5, M6 and M7 for
its supply grid, with the macros' supply pins on M4. Its M7 signal wires lie on the two tracks of
each group that are not host-bus tracks. The parent may route anything on M8 and M9 over the
slice. On M7 it may use the host-bus tracks only, with single-track wires (0.032 um) centred on
them, because the block's own M7 wires and supply pins sit on the neighbouring tracks.

Pins
====

Pins are read from eco2.def of run r12. Positions are pin centres along the edge, from the die's
south-west corner. M4 pins are 0.084 um deep and 0.024 um wide, and M5 pins 0.024 um wide and
0.084 um deep. No pin is on the north edge, and no signal pin is on M7.

.. list-table:: Signal pins by side (run r12, eco2.def)
   :header-rows: 1
   :widths: 10 8 24 8 10 40

   * - Side
     - Layer
     - Pins
     - Dir
     - Count
     - Position along the edge (um)
   * - west
     - M4
     - ``rx_tdata[127:0]``
     - in
     - 128
     - y 43.644 to 72.540
   * - west
     - M4
     - ``rx_tkeep[15:0]``
     - in
     - 16
     - y 58.140 to 62.076
   * - west
     - M4
     - ``rx_tlast``, ``rx_crc_err``, ``rx_tvalid``
     - in
     - 3
     - y 60.060, 60.444, 61.596
   * - west
     - M4
     - ``rx_tready``
     - out
     - 1
     - y 61.500
   * - east
     - M4
     - ``tx_tdata[127:0]``
     - out
     - 128
     - y 22.524 to 63.228
   * - east
     - M4
     - ``tx_tvalid``, ``tx_tlast``
     - out
     - 2
     - y 55.740, 59.580
   * - east
     - M4
     - ``tx_tready``
     - in
     - 1
     - y 56.220
   * - south
     - M5
     - ``reg_wdata[31:0]``, ``reg_addr[11:0]``, ``reg_we``, ``reg_req``
     - in
     - 46
     - x 3.228 to 30.396
   * - south
     - M5
     - ``reg_rdata[31:0]``, ``reg_ack``
     - out
     - 33
     - x 6.300 to 29.340
   * - south
     - M5
     - ``cfg_clk``, ``core_clk``, ``scan_en``, ``core_rst_n``, ``cfg_rst_n``
     - in
     - 5
     - x 77.340, 77.436, 77.532, 77.628, 77.724
   * - south
     - M5
     - ``scan_in[8:0]``
     - in
     - 9
     - x 115.548 to 121.308
   * - south
     - M5
     - ``scan_out[8:0]``
     - out
     - 9
     - x 115.356 to 164.988

That is 148 pins on the west edge, 131 on the east edge and 102 on the south edge. The supply pins
are described under `Power`_.

Clocks
======

``core_clk`` runs at 1.176 ns (850 MHz) and ``cfg_clk`` at 5.0 ns (200 MHz). The two are
asynchronous, and the only paths between them are those of the register bridge, which the SDC
bounds to one ``core_clk`` period. Both clock pins are on M5 near the middle of the south edge
(see `Pins`_), in the gap between the two columns of buffer macros. Each clock has one tree from its
pin, and the macros' clock pins are on the tree of ``core_clk``.

The insertion delay below is the clock arrival at each register's clock pin, taken midway between
its early and late latency, which is how the SDCs' mean-arrival helper takes it. The mean is the
reference of every port budget (see `Port budgets`_). It was measured on run r12 in one OpenSTA
session per corner, reading eco2.odb, the corner's SPEF from build/flow/eco2 and
constraints/func.sdc. The means equal the clock arrivals in sign-off's report of r12. The last
column is the earliest and latest latency that ``report_clock_latency`` gives in the same
sessions, with the 5% OCV derate applied.

.. list-table:: Clock insertion delay and skew (run r12, ps)
   :header-rows: 1
   :widths: 12 8 12 20 10 18 20

   * - Clock
     - Corner
     - Mean
     - Registers, min to max
     - Skew
     - Macro clock pins
     - With OCV, early to late
   * - ``core_clk``
     - SS
     - 442.5
     - 388.9 to 530.1
     - 141.3
     - 434.1 to 468.9
     - 358.7 to 565.8
   * - ``core_clk``
     - TT
     - 317.5
     - 274.8 to 385.3
     - 110.5
     - 320.9 to 349.9
     - 253.9 to 410.8
   * - ``core_clk``
     - FF
     - 247.9
     - 211.4 to 304.8
     - 93.4
     - 257.5 to 282.0
     - 195.8 to 324.5
   * - ``cfg_clk``
     - SS
     - 172.9
     - 163.3 to 174.8
     - 11.6
     -
     - 152.7 to 188.4
   * - ``cfg_clk``
     - TT
     - 122.0
     - 116.1 to 123.4
     - 7.2
     -
     - 108.8 to 132.6
   * - ``cfg_clk``
     - FF
     - 94.1
     - 90.2 to 95.2
     - 5.1
     -
     - 84.6 to 102.1

The registers on port paths are held close to the mean, within 5% of the period, so that the
parent sees one arrival for all of them.

.. list-table:: Sinks and port registers (run r12, sign-off clocks)
   :header-rows: 1
   :widths: 12 14 14 14 30 16

   * - Clock
     - Registers
     - Macro clock pins
     - Port registers
     - Farthest port register from the mean, SS / TT / FF
     - Limit
   * - ``core_clk``
     - 4,701
     - 18
     - 322
     - 37.7 / 33.1 / 30.2 ps (``u_tx_egress.tx_tdata[125]``, before the mean)
     - 58.8 ps
   * - ``cfg_clk``
     - 57
     -
     - 53
     - 9.5 / 5.8 / 3.8 ps (``u_reg_bridge.bridge_req``)
     - 250 ps

Port budgets
============

Every data port is registered at the boundary. The budgets are the specification's and are counted
from the mean clock arrival at the slice's registers, not from the clock pin. An input delay of 470
ps on ``rx_tdata`` thus means that the data must be at the pin at most 470 ps after the ``core_clk``
edge reaches the slice's registers on average, which at SS on r12 is 442.5 + 470 = 912.5 ps after
the edge at the ``core_clk`` pin. A parent register that drives or samples a slice port should
therefore be clocked at the slice's mean arrival. A parent register clocked later than that loses
setup margin on a path into the slice and hold margin on a path out of it, and one clocked earlier
loses the other two. The minimum of 0 ps on every port asks the parent to change an input no earlier
than the mean arrival, and to need an output held for no time past it.

.. list-table:: Functional mode, constraints/func.sdc
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
     - Kind
   * - ``rx_tvalid``, ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_crc_err``
     - core_clk
     - 470
     - 0
     - input delay
   * - ``rx_tready``
     - core_clk
     - 470
     - 0
     - output delay
   * - ``tx_tready``
     - core_clk
     - 590
     - 0
     - input delay
   * - ``tx_tvalid``, ``tx_tdata``, ``tx_tlast``
     - core_clk
     - 590
     - 0
     - output delay
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 2,250
     - 0
     - input delay
   * - ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 2,250
     - 0
     - output delay
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - core_clk
     - 470, 590
     - 0
     - input, output delay
   * - ``scan_in[8]``, ``scan_out[8]``
     - cfg_clk
     - 470, 590
     - 0
     - input, output delay
   * - ``core_rst_n``, ``cfg_rst_n``
     -
     - 1,176
     -
     - maximum delay to the synchronizer, no hold check
   * - ``scan_en``
     -
     -
     -
     - held at 0, not timed

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 10 fF, and sign-off found a
buffer between each port and its logic. Setup uncertainty is 35 ps and hold uncertainty 8 ps on
both clocks, and the derate is 5% on cells and wires and 10% on the macros.

The slack that the slice leaves at each port group shows how far the parent may overrun a budget.
It was measured in the same sessions as the clock table, setup at SS and hold at FF, which are the
smallest of the three corners for each group.

.. list-table:: Slack left at the ports (run r12, ps)
   :header-rows: 1
   :widths: 22 12 12 54

   * - Ports
     - Setup, SS
     - Hold, FF
     - Worst setup path at SS
   * - ``rx_`` inputs
     - +19.9
     - +17.6
     - ``rx_tdata[13]`` through the header check into ``u_rx_ingress.rx_tready``, the block's
       worst setup path
   * - ``rx_tready``
     - +345.2
     - +149.6
     - from the ``u_rx_ingress.rx_tready`` flop
   * - ``tx_tready``
     - +27.5
     - +58.8
     - into ``u_tx_egress.tx_tdata[12]``
   * - ``tx_`` outputs
     - +199.6
     - +83.9
     - from the ``u_tx_egress.tx_tdata`` flops
   * - ``reg_`` inputs
     - +2,450.8
     - +30.0
     - ``reg_req`` into the bridge's request gate
   * - ``reg_`` outputs
     - +2,435.9
     - +83.1
     - from the ``u_reg_bridge.reg_rdata`` flops
   * - ``scan_in``
     - +334.7
     - +26.3
     - into a scan flop of lane pair 2
   * - ``scan_out``
     - +121.5
     - +81.6
     - from ``u_reg_file.core_rdata[3]`` to ``scan_out[0]``

The receive inputs and ``tx_tready`` have almost nothing to spare at SS, so the parent must meet
470 ps and 590 ps there as written. The register port has more than 2 ns of slack either way.

The SDCs take the mean arrival from the helper of the sign-off command (its sdc.tcl), which picks
the register nearest the mean as the reference pin. They read only where that helper is
installed, and elsewhere the reference can be replaced by the means in the clock table. They also
propagate the clocks only when the Tcl variable ``clock_tree_built`` is 1 before they are read.

Scan shift mode
---------------

In shift both clocks run at 10 ns (100 MHz) with ``scan_en`` high, which selects every scan flop's
chain input and opens all clock gates. The tester drives each input and strobes each output against
the shift clock of its domain, with a fifth of the period (2,000 ps maximum, 0 ps minimum, from the
mean arrival) on each side and the same driving cell and load as above. The reset pins and the paths
between the domains keep their functional bound of 1,176 ps. The block has no separate capture mode,
so a capture at speed is timed by the functional constraints. ``scan_en`` is a constant in both SDCs
and is timed in neither, so it must have settled across the block before the first shift or capture
edge that depends on it.

Resets
======

Both resets are active low and asynchronous at the pin, and each goes through a two-flop
synchronizer in its own domain, so the parent needs no synchronizer of its own. Both clocks must
run for the whole minimum length. See the inr_slice interface specification, section Resets, for
what each reset clears and keeps, what happens to a register access that a reset meets, and the
derivation of the lengths. The table only summarizes it.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Alone
   * - ``core_rst_n``
     - 40 ns
     - Clears the contexts, counters, targets, receive pipeline, drain and transmit registers, then
       writes zero into every buffer row with ``rx_tready`` low. A packet or drain in progress is
       cut. The register port goes on working, and an access that meets the reset is acknowledged
       once.
   * - ``cfg_rst_n``
     - 20 ns
     - Clears only the register bridge. Traffic, buffer, contexts and registers are kept. An access
       still pending when it takes hold is never acknowledged, and the host must issue it again. A
       request still high when the reset ends is taken as a new access.

Releases 1.0 and 1.1, and revision 2 as far as it was built, break the rule that an access met by
a core reset is acknowledged once. When the reset takes hold in the ``cfg_clk`` cycle after the
bridge's acknowledge synchronizer has sampled the core's acknowledge, the bridge takes the
finished access a second time and acknowledges it again, about 10 ``cfg_clk`` cycles after the
first ``reg_ack``. A host that presents its next access from the cycle after ``reg_ack`` takes that
second acknowledge as the end of its next access, which is then never performed, and a read
returns the old access's data. Release 1.1.1 mends the bridge. With an earlier release the parent
should lower ``core_rst_n`` only after the ``reg_ack`` of any pending access, and issue no access
until the reset has ended.

After a core reset ``rx_tready`` rises no earlier than 128 and no later than 140 ``core_clk`` cycles
after ``core_rst_n`` rises (the inr_slice interface specification, section Receive flow control),
and each CTX_TARGET is 0 until software writes it. In both SDCs the path from each reset pin to
its synchronizer is bounded to 1,176 ps and has no hold check.

Registers
=========

The register map is in the inr_slice interface specification, section Registers, and the handshake
with its latency bound in section Register port. Each slice decodes the whole 12-bit byte address
range (its buffer window ends at 0xFFC), and the four slices are identical and return the same ID.
The parent therefore gives each slice its own ``reg_req`` and decodes the slice number itself.

Scan
====

Scan is full. Every flop is a scan flop, and the chains are stitched by location after synthesis.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on ``core_clk`` and chain 8 on
``cfg_clk``. No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains (run r12, make scan-shift on eco2.odb)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Shift clock
     - Flops per chain
   * - 0, 3, 6
     - ``core_clk``
     - 587
   * - 1, 2, 4, 5, 7
     - ``core_clk``
     - 588
   * - 8
     - ``cfg_clk``
     - 57

The scan-shift simulation on r12 passed on all nine chains and found all 4,758 scan flops in them.
A full load or unload takes 588 shift cycles, or 5.88 us at 100 MHz.

.. list-table:: Shift mode timing (run r12, sign-off slack)
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Slack
     - Worst path
   * - setup at SS
     - +1,032.3 ps
     - the bridge path from ``u_reg_file.core_ack`` to the acknowledge synchronizer
   * - output setup at SS
     - +7,535.5 ps
     - ``u_reg_file.core_rdata[3]`` to ``scan_out[0]``
   * - hold at FF
     - +9.4 ps
     - into an accumulation-buffer macro's write data, as in the functional mode

Power
=====

The supply pins are the block's M7 straps. They are single-track wires, because a wider M7 wire
would reach a host-bus track, and they run over the core from y = 2.151 um to 112.329 um. The parent
feeds them from M8, which crosses the slice freely.

.. list-table:: Supply pins (run r12, eco2.def)
   :header-rows: 1
   :widths: 10 10 14 20 46

   * - Net
     - Layer
     - Straps
     - Width, pitch
     - Position
   * - VDD
     - M7
     - 33
     - 0.032 um, 5.376 um
     - x 2.192 to 174.224 um, on the second track of a group of three
   * - VSS
     - M7
     - 33
     - 0.032 um, 5.376 um
     - x 2.256 to 174.288 um, on the third track, 0.064 um east of each VDD strap

Below the pins the grid keeps the kit's rails and straps (flow/pdn.tcl).

.. list-table:: Grid
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Content
   * - M1, M2
     - rails along the cell rows, 0.018 um
   * - M5
     - straps of 0.12 um at a pitch of 5.4 um, and over each macro its own M5 straps at 1.728 um,
       which tie the macro's M4 supply pins
   * - M6
     - straps of 0.288 um at a pitch of 5.4 um
   * - M7
     - the supply pins above, a VDD and VSS pair every 28 groups of three tracks

Static IR drop is limited to 2% per rail, and the drops of the slice and of the parent add. Sign-off
measured the slice's drop at its workload power, with each net held ideal at its 33 M7 pins, so
the parent's grid may drop what remains between its supply and those pins.

.. list-table:: Static IR drop (run r12, sign-off ir, TT, 0.70 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - drop in the slice
     - 7.11 mV (1.02%)
     - 7.36 mV (1.05%)
   * - worst place
     - clkbuf_macro_5 at (104.328, 109.890) um
     - clkbuf_macro_6 at (66.258, 33.480) um
   * - left to the parent, of 2% (14.0 mV)
     - 6.89 mV (0.98%)
     - 6.64 mV (0.95%)

.. list-table:: Power of one slice at TT (run r12)
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - full-load BF16 workload, whole block
     - 73.2 mW
     - sign-off power
   * - of which the macros
     - 56.3 mW
     - sign-off power
   * - standard cells at full load
     - 16.733 mW
     - make power
   * - standard cells at partial load
     - 7.447 mW
     - make power
   * - standard cells in idle
     - 0.972 mW
     - make power

Figures on typical-only macro models
====================================

The ten macros have a typical Liberty view only, and sign-off derates them by 10%. Every figure that
depends on them is an estimate.

* Timing of the paths into and out of the macros, at each corner. The worst hold path at FF ends
  at an accumulation-buffer macro's write-data pin. The worst setup path and the port paths touch no macro, and
  neither do the clock arrivals above.
* The macro power, and so the workload power of the whole block.
* The static IR drop, which rests on that power and on the specification's 1.4 mW per two-port and
  1.1 mW per single-port macro.

The idle and partial-load shares and the standard-cell power figures do not include the macros.

Known limits
============

.. list-table:: Smallest margins (run r12)
   :header-rows: 1
   :widths: 34 20 16 30

   * - Figure
     - Measured
     - Limit
     - Source
   * - partial-load power of full load
     - 44.5%
     - 45%
     - make power
   * - hold at FF, into an accumulation-buffer macro (estimate)
     - +9.4 ps
     - 0 ps
     - sign-off slack
   * - setup at SS, ``rx_tdata[13]`` into ``u_rx_ingress.rx_tready``
     - +19.9 ps
     - 0 ps
     - sign-off slack
   * - setup at SS, ``tx_tready`` into ``u_tx_egress.tx_tdata[12]``
     - +27.5 ps
     - 0 ps
     - OpenSTA on eco2.odb
   * - port registers about the mean arrival, ``core_clk`` at SS
     - 37.7 ps (``u_tx_egress.tx_tdata[125]``)
     - 58.8 ps
     - sign-off clocks

The header-check registers into ``rx_tready`` sit 30.2 ps after the mean at SS, late on purpose
for the header check, and the transmit output registers up to 37.7 ps before it. A change of the
parent's clock arrival at the slice does not move them, but a new run of the block can.

Three control mutants survive sign-off's mutant check. Each only adds macro reads that no port
shows: the bank select and the half select of a received beat's read stuck at 1, and
``window_armed`` stuck at 1. The testbench cannot count macro reads, so such a fault would show as
extra macro power, not as a wrong result at a port.

``make signoff`` built r12 from a clean checkout through both ECO rounds and sign-off, though it
was started three times in the same clone after fixes to the flow (see run r12's record). The RTL
builds only LANES = 8.

Two limits belong to the hand-off rather than to a run. Slices cannot touch edge to edge, because
their stream pins face each other (see `Outline and layers`_), and the SDCs read only where the
sign-off command's SDC helper is installed (see `Port budgets`_).

Hand-off views
==============

``make views`` builds the views of the signed-off stage in build/views, with a README.txt that names
the source stage and holds a checksum of each file. ``make check-views`` then reads every view back
against that stage's routed DEF and against the block's own timing at each corner, and fails if a
view is missing or empty or any item in the last column differs. For the timing items it builds a
parent that holds the abstract as one instance and times it with the Liberty pair of the corner.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - Held by ``make check-views`` to
   * - inr_slice.gds
     - the routed and filled layout
     - present only
   * - inr_slice.lef
     - abstract with the pins, M1 to M6 and the threshold-voltage layers obstructed over the
       outline, and M7 obstructed except on the host-bus tracks and around the supply pins
     - the DEF's die size and pins (name, layer, side, shape), every host-bus track open, every M7
       shape of the DEF under an obstruction or a pin
   * - inr_slice_func_SS.lib, _TT.lib, _FF.lib
     - timing models in functional mode at each corner, with the late clock-to-output, written
       from the stage's database and SPEF
     - every port figure within 1 ps of the block's own timing at the SDC's budgets, and the mean
       clock arrival within the model's clock-tree delays
   * - inr_slice_func_SS_min.lib, _TT_min.lib, _FF_min.lib
     - the same models with the early clock-to-output
     - the hold figures, in the same comparison
   * - inr_slice.v
     - netlist without taps and fillers
     - the DEF's instance count without taps and fillers
   * - inr_slice_physical.v
     - netlist with every cell
     - the DEF's instance count
   * - inr_slice_SS.spef, _TT.spef, _FF.spef
     - extracted parasitics of each corner
     - parasitics on every driver with a load in inr_slice.v
   * - inr_slice_func.sdc, inr_slice_shift.sdc
     - the constraints of each mode, as signed off
     - the functional SDC times the block in the comparison, the shift SDC is present only
