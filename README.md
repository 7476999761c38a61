# inr_slice

inr_slice is the receive-side in-network reduction slice of a 400G HPC NIC. It takes packets of
FP32 or BF16 vectors on a 128-bit AXI4-Stream port, adds every element into a 256-row
accumulation buffer in arrival order, rolls a packet back bit for bit when it ends with a CRC
error, and once a reduction has all its contributions it rounds the sums to the packet format
and sends them on a 128-bit transmit stream. It is one flat ASAP7 block at 850 MHz with eight
FP32 lanes (LANES = 8) and ten SRAM macros. doc/interface.rst is the specification seen at the
ports and registers, doc/plan.rst the design with its floorplan and clocking,
doc/design_review.rst the review table and doc/integration.rst the notes for the engineer who
places the block.

![Cells by unit, macros named, on the signed-off database of run r12](runs/img/r12_units_small.png)

The routed layout of the same database is [runs/img/r12_eco2_small.png](runs/img/r12_eco2_small.png),
release 1.1's (run r19) is [runs/img/r19_eco2_small.png](runs/img/r19_eco2_small.png) and release
1.1.1's (run r23) is [runs/img/r23_eco2_small.png](runs/img/r23_eco2_small.png).

## Releases

| Release | Commit | Design | Sign-off with the release bars | Run |
|---|---|---|---|---|
| 1.0 | 78ad0b8 | revision 1 (ID 0x494E_5201) | SIGNOFF PASS | r12 |
| 1.1 | 70cae98 | revision 1 with gated macro clocks and a balanced clock tree | SIGNOFF PASS | r19 |
| 1.1.1 | 4a83df0 | release 1.1 with the register bridge mended, laid out again | SIGNOFF PASS | r23 |
| 1.2 | not released; its work is at 8846b49 | revision 2 (ID 0x494E_5202) as an ECO on release 1.1 | SIGNOFF FAIL | r21 |

`make signoff` at this commit builds release 1.1.1, and `git checkout COMMIT && make signoff`
rebuilds release 1.0 or 1.1.

**Releases 1.0 and 1.1, and revision 2, acknowledge a register access twice when a core reset
meets it at some phases of the two clocks.** reg_file clears the core's acknowledge when a core
reset takes hold. If that happens in the `cfg_clk` cycle after the bridge's acknowledge
synchronizer has sampled it, the bridge takes the finished access again at the edge that ends the
`reg_ack` cycle, where the host may still present it, and acknowledges it a second time after the
reset. A host that presents its next access from the cycle after `reg_ack` takes that acknowledge
as the end of its next access, which is never performed; a read then returns the old access's
data. Release 1.1.1 mends reg_bridge, which takes no request in the `reg_ack` cycle (commit
58be7b1). doc/integration.rst, section Resets, says how a parent avoids the fault with an earlier
release.

## Release 1.0

**Release 1.0 is signed off: SIGNOFF PASS.** It is commit 78ad0b8, and `git checkout 78ad0b8 &&
make signoff` rebuilds it. Its RTL, constraints, flow scripts and sign-off configuration are those
of commit 465df12; the release commit adds only run records and documents. Run r12
(runs/r12_clean_signoff.rst) built it with `make signoff` in a fresh clone with an empty build
folder: synthesis through both ECO rounds, then `signoff run --release` (SIGNOFF PASS, 28 checks
passed, none open), a second whole run with `--record`, which wrote runs/signoff.csv (SIGNOFF
PASS), and the project's own checks, which all passed. The clone started at commit 4505365, and
three faults of the flow were fixed in commits and pulled into it before the stage that reads
them; r12 gives the details. The tables below are release 1.0's. A rebuild of 78ad0b8 in a fresh
clone during r19's session repeated r12's figures through the final stage and the first ECO
round's repair, and was stopped before its sign-off (r19's record).

## Release 1.1

Release 1.1 keeps the outline, pins, locked limits and function of release 1.0 and works on the
clock tree, the hold buffers and the power that stays at every load:

- Each macro clock pin has a clock gate in its wrapper, opened by the requests for its port
  (design review C3, S5 to S9; commit 0842165), so that a macro with no access sees no clock edge.
  The own check `macro_clock_idle` counts the toggles at the 18 macro clock pins in the three idle
  windows of the gate-level bench.
- The tree stage takes out the tree builder's BUFx12 delay chains and balances each gate level on
  measured arrivals with small delay cells behind the gates (flow/clock_balance.tcl). Each level's
  goal is its latest child without that child's own delay cells, so no chain stays longer than
  the balance needs (commit 0847ead). It chooses the macros' arrival (write clocks 40 ps before the
  register mean, read clocks at it), sets the transmit data registers 30 ps after their sibling
  subtrees for the macros' read path, trims the header-check registers to 30 ps after the mean
  after repair, and moves delay cells ahead of a gate whose enable misses the repair margin.
- The scan chains are stitched again by clock leaf after the tree (flow/scan_restitch.tcl).
- The ECO routes again only the nets that a change touches and the few kept wires that break on
  a pin, which was the cause of the router's stops at scan inputs (DRT-1231).
- Each macro's clock buffer stands at the driver of its nearest ungated tree net, and the routing
  stage balances the gate levels and the macros again on its own global routes, which detailed
  routing then follows (commit ff90e5a, run r15).
- Each ECO round starts with an exact setup pass on the extracted parasitics: the cells of the worst
  path, and the capture register's own clock delay cells where at most 16 flops hang behind them,
  try the other masters of their kind. Those paths are then kept from `repair_timing`, which times
  the nets it touches on the placement estimate (commits 9a07ba7 and 70cae98).

Each ECO round also routes again every net that has no wire after its repair: repair moves
that are tried and undone take up the wires of the nets they touched, which left 20 nets open on
run r15's trial (commit 5f4f3c6).

**Release 1.1 is signed off: SIGNOFF PASS.** It is commit 70cae98, and `git checkout 70cae98 &&
make signoff` rebuilds it. Run r19 (runs/r19_release_1_1_run.rst) built it with `make signoff` in
a fresh clone with an empty build folder and the locked limits beside it. The run was
uninterrupted and took 3 h 1 min on 8 threads. It ran both ECO rounds, then `signoff run
--release` (SIGNOFF PASS, 29 checks passed, none open), a second whole run with `--record`, which
wrote runs/signoff.csv (SIGNOFF PASS), and the project's own checks, which all passed. After it,
`make power`, `make clock-report`, `make views` and `make check-views` passed on the same
database. One target of release 1.1 is missed and listed in signoff/pending: setup at SS is
+6.5 ps against +15 ps. Earlier attempts are r13, r14, r16, r17 and r18 (release runs that
failed) and r15 (trials). Release 1.0 stays buildable as above.

| Figure | 1.0 (r12, 78ad0b8) | 1.1 target | 1.1 (r19, 70cae98) |
|---|---|---|---|
| partial-load share, each of three seeds | 44.5% | at most 43.0% | 42.0%, 42.1%, 42.0% |
| idle share, each of three seeds | 5.8% | at most 4.0% | 2.8%, 2.8%, 2.8% |
| core_clk skew over the flops at SS | 141.3 ps | at most 70 ps | 66.4 ps |
| port registers from the mean at SS | 37.7 ps | at most 45 ps | 38.4 ps |
| hold buffers in the netlist | 3,178 | at most 2,118 | 759 |
| setup at SS in sign-off | +19.9 ps | at least +15 ps | **+6.5 ps (missed, listed)** |
| hold at FF in sign-off | +9.4 ps | at least +8 ps | +8.4 ps |
| clock-pin slew at TT, IR drop | 46.1 ps, 1.05% | at most 55 ps, 1.10% | 30.9 ps, 0.73% |
| cells | 41,988 | at most 41,988 | 40,102 |
| nets routed by an ECO round for r12's 25 changed cells | 5,519 | under 1,000, 0 markers | 950 nets, 0 markers, 1 h 56 min of detailed routing on 4 threads (fcbe866's ECO on r12's final stage) |
| sign-off verdict with the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Every figure of the 1.1 column but the ECO row is from r19's second ECO round's database. The
setup bar of release 1.1 is listed in signoff/pending. The receive header check is about 17 gates
deep on each of several receive-data bits. Its port budget pays the derate on about 550 ps of
clock latency at both the reference flop and the header-check registers, and an input delay's
reference pin gives no common-path credit. r19's exact pass moved the header-check registers
5.2 ps later, within the port-register bound, and swapped cells on the data path, which took the
path from -11.5 ps at the final stage to +6.5 ps in sign-off. r18's record gives the earlier
trials, and r19's the two ECO rounds.

## Release 1.1.1

Release 1.1.1 is release 1.1 with one change to the RTL: in rtl/reg_bridge.sv the bridge takes a
request only when `reg_ack` is low, so that it never takes one at the edge that ends the `reg_ack`
cycle, whatever the core's acknowledge does meanwhile. Its constraints, flow scripts, sign-off
configuration and locked limits are release 1.1's, and ID still reads 0x494E_5201. The change
alters the synthesised netlist, so the block was laid out again by the whole flow rather than by
an ECO on release 1.1's database. The bench tb/tb_core_reset_access.sv (`make reset-access`)
lowers a core reset of the minimum length at 241 offsets, 0.3 ns apart, across a read and a
write of CTX_TARGET[2], for a host that holds `reg_req` through the `reg_ack` cycle and for one
that presents an ID read from the cycle after it. It counts the acknowledges of each access and
checks the ID read's data. It passes on the mended bridge, and `make reset-access-fault` runs it
on the bridge without its `reg_ack` term, where it fails both hosts: 38 of 482 trials with a
second acknowledge for the first host, and 68 of 482 for the second (37 with a second
acknowledge, 31 with a wrong ID).

**Release 1.1.1 is signed off: SIGNOFF PASS.** It is commit 4a83df0, and `git checkout 4a83df0 &&
make signoff` rebuilds it; later commits add only run records and documents. Run r23
(runs/r23_release_1_1_1_run.rst) built it with `make signoff` in a fresh clone with an empty
build folder and the locked limits beside it, uninterrupted, in 3 h 47 min on 8 threads. `signoff run
--release` gave SIGNOFF PASS with 29 checks passed and none open, the `--record` run wrote
runs/signoff.csv, and every own check passed. After it, `make power`, `make clock-report`, `make
views` and `make check-views` passed on the same database. Against release 1.1's targets:

| Figure | 1.1 target | 1.1 (r19, 70cae98) | 1.1.1 (r23, 4a83df0) |
|---|---|---|---|
| partial-load share, each of three seeds | at most 43.0% | 42.0%, 42.1%, 42.0% | 41.8%, 41.8%, 41.8% |
| idle share, each of three seeds | at most 4.0% | 2.8% each | 2.9% each |
| core_clk skew over the flops at SS | at most 70 ps | 66.4 ps | **97.7 ps (missed, listed)** |
| port registers from the mean at SS | at most 45 ps | 38.4 ps | 40.3 ps |
| hold buffers in the netlist | at most 2,118 | 759 | 815 |
| setup at SS in sign-off | at least +15 ps | **+6.5 ps (missed)** | +29.8 ps |
| hold at FF in sign-off | at least +8 ps | +8.4 ps | +12.4 ps |
| clock-pin slew at TT, IR drop | at most 55 ps, 1.10% | 30.9 ps, 0.73% | 44.0 ps, 0.86% |
| cells | at most 41,988 | 40,102 | 40,464 |
| sign-off verdict with the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Every figure of the 1.1.1 column is from r23's second ECO round's database: sign-off, `make
power` and `make clock-report`. The new placement leaves the receive header check at +29.8 ps,
so release 1.1's setup bar is met. The clock skew bar is missed: the routing stage's balancing
took the skew to 77.4 ps, and the ECO rounds' hold buffers and routing took it back to 97.7 ps.
The port registers stay within their bound and setup and hold are positive at every corner.
Sign-off's mutant check counts 28 of 30 mutants by the design's own bench: mutant 0 (`start` in
reg_file stuck at 1) is caught only by the core-reset register access bench.

## Revision 2 (release 1.2, not released)

Revision 2 adds a TX_STALLS counter at 0x024 and reads 0x494E_5202 at ID, and it was made as an
ECO on release 1.1's routed database. doc/interface.rst gives its register map, doc/design_review.rst
its review rows (E1 to E16) and doc/integration.rst what a parent sees differ. Its release run r21
(runs/r21_release_1_2_run.rst) gave SIGNOFF FAIL on routing, DRC and its setup goal, which stay in
signoff/pending, and the work on it was then set aside for the register bridge's fault, which
revision 2 also has.

Its patches (eco/eco1), scripts (flow/eco1*, scripts/eco1*), make rules (flow/eco1.mk,
scripts/eco1.mk) and sign-off configuration (signoff/inr_slice_eco1*.toml) stay in the tree, but
the Makefile no longer includes them and CI no longer runs them, because they apply to release
1.1's database and unmended RTL. They run at commit 8846b49: `git checkout 8846b49 && make
eco1-signoff` builds release 1.1's database, the ECO and its sign-off.

## Targets and results

These are release 1.0's figures. Every figure comes from run r12: the sign-off run with the release bars on the second ECO round's
database ("signoff", with the check group), the project's own checks inside `make signoff`
("make"), and the stages of the same run. runs/index.rst lists every run.

| Target | Specification | Measured (r12) | Source |
|---|---|---|---|
| Receive throughput (bench_rx_gbps) | at least 108.8 Gb/s | 108.91 Gb/s | signoff bench, test=workload |
| Setup at SS, func | slack at least 0 | +19.9 ps, `rx_tdata[13]` to `rx_tready` (TT +161.1, FF +231.2) | signoff slack |
| Hold at FF, TT and SS, func and shift | slack at least 0 | FF +9.4 ps, TT +19.6 ps, SS +26.5 ps | signoff slack |
| Setup at SS, shift | slack at least 0 | +1,032.3 ps | signoff slack |
| Placed setup at SS before the tree | within about 5% of 1.176 ns (-59 ps) | -1.9 ps | place stage |
| Clock-pin slew at TT | at most 60 ps | 46.1 ps | signoff clocks |
| Clock slew at every tree pin, each corner and mode | sinks at most 60 ps at TT and SS, Liberty limits elsewhere | worst sink 52.3 ps (SS), 46.1 ps (TT), 43.5 ps (FF); no tree pin over its limit | make check-clock-slew |
| Port registers about the mean arrival | 5% of the period (58.8 ps) | 37.7 ps at SS (`tx_tdata[125]`, before the mean); header-check registers 30.2 ps after, with no skew buffer or trim | signoff clocks, make clock-report |
| Static IR drop | at most 2% per rail | VDD 1.02%, VSS 1.05% | signoff ir |
| DRC, LVS | no marker, every pin on its net | 0 violations; 0 opens, 0 shorts of 42,529 nets | signoff drc, lvs |
| Routing | no violation | 0 router violations; flow's antenna check 0 (sign-off: the kit has no antenna rules) | signoff routing, ECO round 2 |
| Slew, capacitance, port buffers | within Liberty limits, a buffer at every port | pass | signoff electrical |
| Gate-level bench, equivalence, RTL match, crossings | pass | pass | signoff gatesim, equiv, rtl, crossings |
| Cells | about 50,000 placed | 41,988 with taps and hold buffers (synthesis 39,212) | signoff size, placement figures |
| Utilization at the floorplan | 52% | 51.2% placed, 55.5% routed | place stage, signoff figures |
| Outline, width to height | 1.6:1, die at most 20,771.3 um2 | core 177.120 x 110.160 um (1.608:1), die 20,771.3 um2 | signoff goals |
| SLVT share of cells | at most 35% | 12.2% of 41,988 cells | make slvt-share |
| Flops behind clock gates | at least 90% | 99.6% of 4,758 | make gated-share |
| Idle power | at most 15% of full load | 5.8% of 16.733 mW (seeds 5.8%, 5.8%) | make power |
| Partial-load power | at most 45% of full load | 44.5% (seeds 44.5%, 44.5%) | make power |
| Power in the workload run | (no target) | 73.2 mW at TT, of which 56.3 mW in the macros | signoff power |
| CRC-failure run on the netlist | buffer bit-identical to the model | 2,304 words, 0 mismatches | make crc-buffer |
| Scan chains | 8 on core_clk, 1 on cfg_clk, complete | 9 of 9 shift, 587 to 588 and 57 flops, 4,758 of 4,758 flops in chains | make scan-shift |
| Four-state reset | no unknown control output after reset | pass (1,630 core_clk and 186 cfg_clk edge checks) | make reset-x |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | signoff coverage |
| Mutants | 85% of all, 70% of control | 100% (30 of 30), 85% (17 of 20) | signoff mutants |

Figures that involve the ten macros rest on their typical-only Liberty (derated by 10%) and are
estimates.

## Power at three loads

`make power` gives standard-cell power at TT with the extracted parasitics, from the activity of
the gate-level bench's measured window, by unit and kind, with the macros apart (their Liberty
is typical only, so their figures are estimates). On r12's database:

| Load | Standard cells | Share of full load | Limit | Seeds 2 and 3 | Macros (estimate) |
|---|---|---|---|---|---|
| full, BF16 on every cycle | 16.733 mW | 100% | | | 42.620 mW |
| partial, FP32 on half the cycles | 7.447 mW | 44.5% | 45% | 44.5%, 44.5% | 42.539 mW |
| idle, clocks running | 0.972 mW | 5.8% | 15% | 5.8%, 5.8% | 42.462 mW |

The margin at partial load (0.5 points) exceeds the spread between seeds (0.1 points), but it is
small. Release 1.1 gates the macro clocks and replaces the tree builder's delay buffers. On the
final stage of run r14, before its ECO rounds, `make power` gives 16.162 mW at full load, 42.0%
at partial load (seeds 42.0% and 41.9%) and 2.6% at idle (seeds 2.6% and 2.6%). The shared
clock trunk fell from 0.443 to 0.145 mW and the accumulation buffer's idle power from 0.333 to
0.088 mW, and r14's record has the table by unit. On r19's second ECO round, release 1.1's
signed-off database, it gives 16.053 mW at full load, 42.0% to 42.1% at partial load and 2.8% at
idle on each of the three seeds. A gate on the drain's read data saved 0.17 mW at full load and
nothing at partial, which raised the share to 45.1% in r11, so it was reverted.

## Hand-off views

`make views` builds, from the database that `make signoff` signs off, into build/views: the GDS,
a LEF abstract with the host-bus tracks (one M7 track in three) left open, Liberty models of the
functional mode at SS, TT and FF (late and early clock-to-output, each corner in its own
session and corrected to the block's signed-off port timing), the Verilog netlist with and
without taps and fillers, SPEF at each corner and the SDC of each mode. `make check-views` reads
one instance in a parent design and times it, compares the Liberty port timing with the block's
own, the LEF pins with the routed DEF, and looks for LEF shapes on host-bus tracks; on r12's
views and on r19's it passed every item. build/views/README.txt says what a parent must provide, and
doc/integration.rst is the note for the engineer who places four slices.

## What is open

- Release 1.1.1 misses release 1.1's clock skew bar: 97.7 ps against 70 ps at SS on r23. It is
  listed in signoff/pending. The flow was not changed for it, since the bridge's mend was to be
  laid out once.
- Mutant 0 of sign-off's draw on r23 (`start` in reg_file stuck at 1) survives the design's own
  bench; the core-reset register access bench catches it. The system bench needs a test that
  shows a repeated register access.
- Release 1.1's setup bar at SS (+15 ps) is missed by release 1.1 (r19, +6.5 ps) and met by
  release 1.1.1 (r23, +29.8 ps).
- The routing stage reads the SDC before its balancing moves the flops. Its repair therefore sees
  the input paths from a reference flop that is no longer nearest the mean: on r18's global routes,
  -24.3 ps where a session that read the SDC after them gave -6.2 ps. This is not fixed.
- runs/signoff.csv holds r23's figures for release 1.1.1 and r21's for the ECO configuration, each
  written by its run's `--record`.
- Revision 2 (release 1.2) is not signed off, and its ECO applies to release 1.1's database and
  unmended bridge. Built on release 1.1.1 it would need its ECO made again on r23's database.
- r21's rebuild of release 1.1 gave another database than r19's, and the cause is not found. r23
  repeated every stage figure of an earlier run of the same commit's RTL and flow (r22, whose
  clone was lost before its record was written).
- The ECO's detailed routing still passes over the whole block.
- doc/integration.rst gives release 1.1.1's clock and port figures (r23) and release 1.0's for the
  rest (r12); outline and pins are the same in all releases.

Sign-off's mutant check on r19 counted 96.7% of all mutants (29 of 30) and 90% of the control
mutants (18 of 20), and three stay alive. Mutant 14 inverts the clock at one macro write gate, so
that in a simulation without delays the macro writes half a cycle early with the same data. The
unit bench of the macro wrappers (`make unit-macros`) fails on that wrapper, since every macro
clock edge must be a rising edge of clk. Control mutants 98 and 105 (a received beat's read
enabled in both banks, and `window_armed` stuck at 1) only add macro reads that no port shows. The
unit bench of the accumulation buffer (`make unit-acc`) counts each macro's reads and writes in
every cycle against the port rules and fails on both, and on five more planted faults. The
system testbench may not reach inside the design, so the three stay survivors of sign-off's
count.

LANES is a parameter, but the RTL builds only LANES = 8: with four lanes a BF16 beat takes
two cycles, which halves the receive rate below the 108.8 Gb/s goal.

inr_slice is the only level (one flat block), so there is no flat timing across a hierarchy to
run.

## Test command

    signoff run signoff/inr_slice.toml --only lock,design,bench,mutants,coverage

CI (`.ci/run`) runs it with the reference model's tests, the unit benches, `make reset-access` and
`make reset-access-fault`, and `make ci-flow` (synthesis through global placement, the flow's own
constraint checks, `signoff run --early` on the placed database and the floorplan check).

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest
and numpy. `make model` needs Debian's rumur and runs outside CI.

## Build

| Command | What it does |
|---|---|
| `make bench` | regenerates the case files and runs the bench in signoff |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow, each stage saving a database in build/flow |
| `make eco`, `make eco2` | two ECO rounds on the routed database (clock sinks over the slew limit moved to a nearer leaf, timing and electrical repair on the stage's extracted parasitics, incremental global routing, then detailed routing in up to three sessions of its own); the second round's database, DEF, netlist and GDS are the ones signed off |
| `make signoff` | every stage from a clean checkout to GDS, both ECO rounds, `signoff run --release`, `signoff run --record` and the project's own checks (about 4 hours on 8 threads, outside CI) |
| `make checks` | the project's own checks: power shares, gated and SLVT shares, scan shift, four-state reset, CRC buffer on the netlist, and no clock toggle at the macros in the idle windows |
| `make check-clock-slew` | the slew at every clock-tree pin, at each corner and mode |
| `make views`, `make check-views` | the hand-off views in build/views and their check |
| `make power` | standard-cell power by unit at full, partial and idle load, with two further seeds of the partial and idle cases |
| `make clock-report` | clock arrival by register group at SS, TT and FF, beside the tree stage's estimate |
| `make unit-picture` | the layout picture with cells coloured by unit |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make model`, `make model-mutants` | both Murphi models (rumur), and the planted faults that each must catch |
| `make unit`, `make unit-regs` | the unit benches of the FP32 lane, the macro wrappers (accesses and the clock edges at each macro pin), the accumulation buffer (macro accesses, grants and window completions per cycle) and the register path |
| `make reset-access`, `make reset-access-fault` | the bench of register accesses met by a core reset, on the RTL and on the bridge without its `reg_ack` term, where it must fail |
| `make checks-faults`, `make check-floorplan-faults`, `make check-floorplan-faults-routed`, `make check-clock-slew-faults`, `make check-views-fault`, `make power-fault` | each own check failing on a bad input |
