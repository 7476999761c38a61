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

![Cells by unit, macros named, after the second ECO round of run r08](runs/img/r08_units_small.png)

The routed layout of the same database is [runs/img/r08_eco2_small.png](runs/img/r08_eco2_small.png).

## Status

**The block at this commit is not signed off, and release 1.0 has not been made.** The last
SIGNOFF PASS is run r08 (RTL a345707, database of commit fa5f3c0's flow), whose second ECO round
was started by its stage command and read parasitics that an earlier sign-off run had left in
build/, so `make` does not rebuild it. The flow has since been changed so that every stage reads
only committed files and make's own stages, with both ECO rounds inside `make signoff`, no
skew buffers on the header-check registers and no port-skew trim. No clean-checkout run of it has
finished yet:

- r10 (frozen RTL) repeated r06 to the tree stage and was stopped in detailed routing to give
  r11 the machine.
- r11 (frozen RTL with a drain change, since reverted) failed. Its first ECO round met two pins
  without an access point, restarted the router in the same session and ended with 1,199 router
  markers, and its second round crashed in OpenROAD's setup repair. Its partial-load share was
  45.1% with the drain change.

flow/eco.tcl now fails on a pin without an access point instead of restarting the router, takes
the wires near every changed cell again as r07 and r08 did, and skips buffer removal in its setup
repair. Tried on r11's final stage, it stopped at the same scan input
(`u_tx_egress.tx_tdata[26]`, pin SI) in its third routing pass, so the cause lies in that pin's
surroundings after the repair and is still open. A clean-checkout `make signoff` of this commit
(the frozen RTL, placed as in r10) can stop at such a pin too. runs/r11_release_attempt.rst gives the details.

## RTL freeze and outline

The RTL is frozen from commit a345707. The die is 181.440 x 114.480 um (20,771.3 um2) and the
core 177.120 x 110.160 um (19,511.5 um2, 1.608:1), the outline that 52% utilization at 1.6:1
gave. flow/floorplan.tcl sets it as constants, and the locked limits hold the die area to at
most 20,771.3 um2. A later RTL change needs a reason from a report, a review or a failing test,
written in its commit. The one such change so far, a gate on the drain's read data (commit
5e2ee9e), was reverted after run r11 (commit 720734a), so the RTL equals a345707.

## Targets and results

The figures come from run r08, the second ECO round on the routed database of run r06 (RTL of
commit a345707), and from a whole `signoff run` on that database, which ended **SIGNOFF PASS**
(28 checks passed, none open; again with `--release` and the outline goal of the current locked
limits: 29 passed). They describe that database, not one that this commit's flow has built.
runs/index.rst lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive throughput (bench_rx_gbps) | at least 108.8 Gb/s | 108.91 Gb/s | test=workload |
| Setup at SS, func | slack at least 0 | +13.3 ps (TT +149.4, FF +218.2) | signoff slack, r08 |
| Hold at FF and SS, func and shift | slack at least 0 | FF +10.2 ps, TT +16.0 ps, SS +22.0 ps | signoff slack, r08 |
| Setup at SS, shift | slack at least 0 | +1,027.9 ps | signoff slack, r08 |
| Placed setup at SS before the tree | within about 5% of 1.176 ns (-59 ps) | -1.9 ps | r06 |
| Clock-pin slew at TT | at most 60 ps | 35.6 ps | signoff clocks, r08 |
| Clock slew at every tree pin, each corner and mode | sinks at most 60 ps at TT and SS, Liberty limits elsewhere | worst sink 50.7 ps (SS), 36.2 ps (TT), 33.2 ps (FF); no tree pin over its limit | make check-clock-slew, r08 |
| Port registers about the mean arrival | 5% of the period (58.8 ps) | 57.4 ps at SS (`drain_wait`) | signoff clocks, r08 |
| Static IR drop | at most 2% per rail | VDD 1.02%, VSS 1.05% | signoff ir, r08 |
| DRC, LVS | no marker, every pin on its net | 0 violations, pass (0 opens, 0 shorts) | signoff decks, r08 |
| Routing, antennas | no violation | 0 router violations, 0 antenna violations | signoff routing, r08 |
| Slew, capacitance, port buffers | within Liberty limits, a buffer at every port | pass | signoff electrical, r08 |
| Gate-level bench, equivalence, RTL match, crossings | pass | pass | signoff gatesim, logic, r08 |
| Cells | about 50,000 placed | 41,857 with taps and hold buffers (synthesis 39,212) | r06, r08 |
| Utilization at the floorplan | 52% | 52.0% (55.4% routed) | r06, r08 |
| Outline, width to height | 1.6:1 | core 177.120 x 110.160 um (1.608:1), die 181.440 x 114.480 um, frozen | r06 |
| SLVT share of cells | at most 35% | 12.1% | make slvt-share, r08 |
| Flops behind clock gates | at least 90% | 99.6% of 4,758 | make gated-share, r08 |
| Idle power | at most 15% of full load | 5.9% of 16.725 mW (standard cells, TT, extracted parasitics) | make power-share, r08 |
| Partial-load power | at most 45% of full load | 44.5% | make power-share, r08 |
| Power in the workload run | (no target) | 73.2 mW at TT, of which 56.3 mW in the macros | signoff power, r08 |
| CRC-failure run on the netlist | buffer bit-identical to the model | 2,304 words, 0 mismatches | make crc-buffer, r08 |
| Scan chains | 8 on core_clk, 1 on cfg_clk, complete | 9 of 9 shift, 587 to 588 and 57 flops | make scan-shift, r08 |
| Four-state reset | no unknown control output after reset | pass | make reset-x, r08 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | signoff mutants |

Figures that involve the ten macros rest on their typical-only Liberty (derated by 10%) and are
estimates.

## Power at three loads

`make power` gives standard-cell power at TT with the extracted parasitics, from the activity of
the gate-level bench's measured window, by unit and kind, with the macros apart (their Liberty
is typical only, so their figures are estimates). On r08's database (run r09):

| Load | Standard cells | Share of full load | Limit | Seeds 2 and 3 | Macros (estimate) |
|---|---|---|---|---|---|
| full, BF16 on every cycle | 16.726 mW | 100% | | | 42.620 mW |
| partial, FP32 on half the cycles | 7.445 mW | 44.5% | 45% | 44.6%, 44.5% | 42.539 mW |
| idle, clocks running | 0.980 mW | 5.9% | 15% | 5.9%, 5.9% | 42.462 mW |

The margin at partial load (0.5 points) exceeds the spread between seeds (0.1 points), but it is
small. About 0.83 mW of clock distribution stays at every load (the shared trunk and the
ungated branch to the macros, with 0.463 mW in the tree builder's 137 delay buffers), and the
macros' clock pins are never gated. Those are the next changes for the partial share
(runs/r09_studies_on_r08.rst). A gate on the drain's read data saved 0.17 mW at full load and
nothing at partial, which raised the share to 45.1% in r11, so it was reverted.

## Hand-off views

`make views` builds, from the database that `make signoff` signs off, into build/views: the GDS,
a LEF abstract with the host-bus tracks (one M7 track in three) left open, Liberty models of the
functional mode at SS, TT and FF (late and early clock-to-output, each corner in its own
session and corrected to the block's signed-off port timing), the Verilog netlist with and
without taps and fillers, SPEF at each corner and the SDC of each mode. `make check-views` reads
one instance in a parent design and times it, compares the Liberty port timing with the block's
own, the LEF pins with the routed DEF, and looks for LEF shapes on host-bus tracks; on r08 it
passed its 18 items (run r09). build/views/README.txt says what a parent must provide.

## What is closed and what is open

Closed: the specification, the reference model, the two Murphi models (`make model`, the
pipeline model now reading drain beats in pairs as the RTL does), the full RTL (frozen), the
self-checking testbench (all twelve runs pass, with coverage and the mutant bars), the own
checks with their failure runs, the hand-off views and their check, and a routed, filled and
signed-off layout of the frozen RTL (r08) that the current flow does not rebuild.

Open:

- A clean-checkout `make signoff` of this commit, with the whole `signoff run --release
  --record` and every own check, and the figures of the README taken from it (r11 failed, see
  Status).
- The port registers of the header check should sit within 45 ps of the mean with no trim. The
  current flow gives them no skew buffer (35 ps after the mean at the tree stage in r10 and r11),
  but r11's final stage then read -13.2 ps into `rx_tready` and -11.8 ps into `drain_wait`
  before the ECO, whose repair brought the block to -0.1 ps. Whether the ECO holds them
  at zero or better in sign-off is not known yet.
- The worst setup path of r11's final stage is `tx_tready` into the transmit output register
  (-33.9 ps at SS, an OA211x2 mux driving a 24 fF wire to its flop at the east edge). A register
  slice does not remove that fanout, because every output must come straight from a flop and
  each output flop must hold or load on `tx_tready` in the same cycle. The ECO repairs it.
- The clock tree's skew (142.3 ps at SS on r08) comes from the tree builder's delay buffers
  above the one-gate subtrees (runs/r09_studies_on_r08.rst). A trial that removes the excess
  buffers took the tree stage's skew from 124.9 to 77.8 ps but has not been taken into the flow.
- The ECO's reroute of fewer nets saved no time in r11, because the router passes over the
  whole block whatever the number of nets, and two pins then had no access point. The script
  is back to r07's selection.
- The integration notes carry r08's figures.

Three control mutants survive, and each only adds macro reads that no port shows: the bank
select and the half select of a received beat's read stuck at 1, and `window_armed` stuck at 1.
The testbench may not reach inside the design, so it cannot count macro reads, and the sign-off
tool sets aside reads that no output uses only for macros with fakeram pin names, which
`fakeregfile_128x64` does not have. They stay listed as survivors.

LANES is a parameter, but the RTL builds only LANES = 8: with four lanes a BF16 beat takes
two cycles, which halves the receive rate below the 108.8 Gb/s goal.

inr_slice is the only level (one flat block), so there is no flat timing across a hierarchy to
run.

## Test command

    signoff run signoff/inr_slice.toml --only lock,design,bench,mutants,coverage

CI (`.ci/run`) runs it with the reference model's tests, the unit benches and `make ci-flow`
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
| `make eco`, `make eco2` | two ECO rounds on the routed database (timing and electrical repair on the stage's extracted parasitics, incremental routing of what changed); the second round's database, DEF, netlist and GDS are the ones signed off |
| `make signoff` | every stage from a clean checkout to GDS, both ECO rounds, `signoff run --release --record` and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks: power shares, gated and SLVT shares, scan shift, four-state reset, CRC buffer on the netlist |
| `make check-clock-slew` | the slew at every clock-tree pin, at each corner and mode |
| `make views`, `make check-views` | the hand-off views in build/views and their check |
| `make power` | standard-cell power by unit at full, partial and idle load, with two further seeds of the partial and idle cases |
| `make clock-report` | clock arrival by register group at SS, TT and FF, beside the tree stage's estimate |
| `make unit-picture` | the layout picture with cells coloured by unit |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make model`, `make model-mutants` | both Murphi models (rumur), and the planted faults that each must catch |
| `make unit`, `make unit-regs` | the unit benches of the FP32 lane and the register path |
| `make checks-faults`, `make check-floorplan-faults`, `make check-floorplan-faults-routed`, `make check-clock-slew-faults`, `make check-views-fault`, `make power-fault` | each own check failing on a bad input |
