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
and release 1.1's (run r19) is [runs/img/r19_eco2_small.png](runs/img/r19_eco2_small.png).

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

## Release 1.2 (not signed off)

Release 1.2 is revision 2 of the block, made as an ECO on release 1.1's signed-off database: a
TX_STALLS counter at 0x024 (the `core_clk` cycles with `tx_tvalid` high and `tx_tready` low, both
sampled in flops ahead of the count) and the ID 0x494E_5202, whose low byte is the revision.
doc/interface.rst gives revision 2's register map, doc/design_review.rst its review rows (E1 to
E16) and doc/integration.rst what a parent sees differ. Release 1.1's RTL, bench, case files,
scripts and database stay as they are:

- eco/eco1 holds the change as patches (RTL, bench, model and new case files) that `make eco1-tree`
  applies to a copy in build/eco1/tree, the patched design for sign-off (eco/eco1/design.json) and
  the new logic alone (eco/eco1/delta.sv), which flow/eco1_delta.tcl maps into cells.
- flow/eco1.tcl adds those cells to release 1.1's second-round database with every start cell
  locked in place, hangs the new flops and the count's gate on the existing tree, and stitches the
  new flops into the core chains in runs. flow/eco1_route.sh routes the nets it touched from DEF in
  rounds, with every other net held as it is, and the router's checker between rounds.
- signoff/inr_slice_eco1.toml is the ECO's sign-off configuration, with the same locked limits,
  release 1.2's targets as goals and a `[frozen]` table generated by flow/eco1_frozen.py
  (signoff/inr_slice_eco1_frozen.toml).
- `make eco1` builds the ECO database from a clean checkout, and `make eco1-signoff` signs it off
  and runs the own checks on it. `make signoff` still builds release 1.1.

**Release 1.2 is not signed off.** Its release run r21 (runs/r21_release_1_2_run.rst) was one
uninterrupted `make eco1-signoff` in a fresh clone of 598d1c4 with an empty build folder and the
locked limits beside it. Commits 94d893e and b3902ab, which change only the ECO's routing scripts
and documents, were pulled into the clone while release 1.1's stages ran, before the ECO stage
read them; `git checkout b3902ab && make eco1-signoff` is the same run. `signoff run --release`
gave SIGNOFF FAIL with 26 checks passed, frozen, equivalence, gate-level runs, slack, clocks, LVS,
power and IR among them, and three checks failed with release 1.2's figures:

- routing and drc: 9 corner-spacing markers between the ECO's wires and held ones, and one in the
  DRC deck. The router keeps its spacing to held wires but not its corner spacing, and the
  checker's rounds that mend it (62, then 31, then 8 markers) were stopped by their 30-minute
  budget.
- goals: setup at SS +3.6 ps against release 1.1's +6.5 ps. This run's rebuild of release 1.1's
  database is not r19's (another checksum) and signs off at +3.4 ps, so the ECO started 3.1 ps short
  and gained 0.2 ps.

Both are listed in signoff/pending with their attempts. The rebuild of release 1.1 has r19's
synthesis but another final stage (setup -13.8 ps against -11.5 ps at SS), while an earlier
rehearsal in a fresh clone (r20) gave r19's database checksum for checksum; this run shared the
machine with other runs during placement and routing, and the cause is not found. So `make
signoff` is not shown to rebuild release 1.1 exactly under every condition. After the sign-off runs, `make eco1-power`, `make eco1-views` and `make eco1-check-views`
passed on the ECO database, in the same clone.

| Figure | 1.1 (r19, 70cae98) | 1.2 target | 1.2 (r21, b3902ab) |
|---|---|---|---|
| sign-off of the ECO configuration with the release bars | (frozen N/A) | SIGNOFF PASS, frozen included | **SIGNOFF FAIL** (routing, drc, goals; frozen passed) |
| start cells moved, removed, resized | - | 0 moved; others only as listed | 0, 0, 0 (met) |
| cells added | - | at most 216 (the patched synthesis' estimate) and 60 repair buffers | 268: 211 of the change, 2 clock buffers, 55 repair and hold buffers (met) |
| nets routed again by the ECO | - | stated | 547 (sign-off): the ECO's 336 nets, 210 whose wires its cells displaced, and the held nets that routing rounds took in |
| setup at SS, hold at FF in sign-off | +6.5, +8.4 ps | at least +6.5 and +8.0 ps | **+3.6 ps (missed, listed)**, +8.2 ps (met) |
| setup on the new paths at SS | - | at least 50 ps each | +263.6 ps at worst through the 266 data cells (met, flow/eco1_new_paths.tcl) |
| core_clk skew over the flops at SS, port registers from the mean | 66.4, 38.4 ps | at most 70 and 45 ps | 66.8, 37.9 ps (met) |
| clock-pin slew at TT, IR drop | 30.9 ps, 0.73% | at most 55 ps, 1.10% | 31.0 ps, 0.74% (met) |
| scan chains | 9; 587 to 588 and 57 flops | new flops in chains, core chains within one flop | 9 chains; 592 flops in each core chain and 57; scan shift passes (met) |
| partial and idle shares, three seeds | 42.0 to 42.1%, 2.8% | at most 43.0% and 4.0%; gated share at least 90% | 42.0, 42.1, 42.0% and 2.9% each; gated 99.6% (met) |
| the ECO's stages on 8 threads | - | under 45 minutes | 33.4 minutes (met) |
| mutants and coverage on the patched RTL | 29 of 30, 18 of 20 | the limits' bars | 29 of 30, 18 of 20; lines 100%, branches 99.6% (met) |

Every own check passed on r21's ECO database inside `make eco1-signoff`: the seven of `make checks`
(with the new gate's output still in the idle windows), the clock slew check (worst sink 31.0 ps
at TT), the floorplan check (chains, synchronizer pairs and utilization among its items), the idle
check's bad input and the new paths' setup. `make eco1-signoff` ended with status 2 because the
two sign-off runs failed. The rows of the 1.2 column are from r21's `signoff run --release`, its
own checks and `make eco1-power`.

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

- Release 1.1's setup bar at SS (+15 ps) is missed: r19 signs off at +6.5 ps, on the receive
  header check from `rx_tdata[27]` into `u_rx_ingress.drain_wait`. Six release runs with
  different fixes missed it (r13, r14, r16, r17, r18, r19), so it stays listed in signoff/pending
  with r19's figure and cause. Hold at FF is +8.4 ps, close to its +8 ps bar.
- The routing stage reads the SDC before its balancing moves the flops. Its repair therefore sees
  the input paths from a reference flop that is no longer nearest the mean: on r18's global routes,
  -24.3 ps where a session that read the SDC after them gave -6.2 ps. This is not fixed.
- In the ECO rounds, routing the swapped cells' nets again moves the header check by a few ps: on
  r19, -4.4 ps in round 1 (+5.9 ps before routing, +1.5 ps after).
- runs/signoff.csv holds r19's figures for release 1.1 and r21's for the ECO configuration, each
  written by its run's `--record`.
- Release 1.2 is not signed off (see above). Its ECO routing leaves corner-spacing markers between
  new and held wires when its 30-minute budget ends, and its setup target needs a start database
  with release 1.1's own setup. r21's routing rounds also repeat a round unchanged when its
  router's markers name only its own nets (r20's trial T15); such a round now takes in the held
  nets beside the markers (T16), but the rounds still converge slowly.
- r21's rebuild of release 1.1 gave another database than r19's (setup at SS +3.4 ps against
  +6.5 ps), although r20's rehearsal gave r19's checksum. The cause is not found.
- The ECO's detailed routing still passes over the whole block, so a round with 950 nets took
  about as long as one with 5,519.
- doc/integration.rst gives release 1.0's figures (run r12). Release 1.1 has the same outline and
  pins. Its clock insertion and port timing differ, and `make views` writes them into the views'
  Liberty from r19's database.

Sign-off's mutant check on r19 counts 96.7% of all mutants (29 of 30) and 90% of the control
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

CI (`.ci/run`) runs it with the reference model's tests, the unit benches, `make eco1-bench` (the
same sign-off checks but mutants and coverage on revision 2's patched copy) and `make ci-flow`
(synthesis through global placement, the flow's own constraint checks, `signoff run --early`
on the placed database and the floorplan check).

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
| `make eco1` | revision 2 as an ECO on release 1.1's second-round database: the patched copy of the design in build/eco1/tree, its synthesis for equivalence, the ECO script, its routing from DEF and the GDS |
| `make eco1-signoff` | `make eco1`, then `signoff run signoff/inr_slice_eco1.toml --release`, a `--record` run and `make eco1-checks` |
| `make eco1-checks`, `make eco1-power`, `make eco1-clock-report`, `make eco1-views`, `make eco1-check-views` | the own checks, power, clock report and views on the ECO database, with the patched bench and case files |
| `make eco1-bench` | the patched copy's design and bench in sign-off, as CI runs them |
| `make checks-faults`, `make check-floorplan-faults`, `make check-floorplan-faults-routed`, `make check-clock-slew-faults`, `make check-views-fault`, `make power-fault` | each own check failing on a bad input |
