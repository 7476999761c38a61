# inr_slice

inr_slice is the receive-side in-network reduction slice of a 400G HPC NIC. It takes packets of
FP32 or BF16 vectors on a 128-bit AXI4-Stream port, adds every element into a 256-row
accumulation buffer in arrival order, rolls a packet back bit for bit when it ends with a CRC
error, and once a reduction has all its contributions it rounds the sums to the packet format
and sends them on a 128-bit transmit stream. It is one flat ASAP7 block at 850 MHz with eight
FP32 lanes (LANES = 8) and ten SRAM macros. doc/interface.rst is the specification seen at the
ports and registers, doc/plan.rst the design with its floorplan and clocking, and
doc/design_review.rst the review table.

![Routed layout after the second ECO round, run r08](runs/img/r08_eco2_small.png)

## RTL freeze and outline

The RTL is frozen from commit a345707. The die is 181.440 x 114.480 um (20,771.3 um2) and the
core 177.120 x 110.160 um (19,511.5 um2, 1.608:1), the outline that 52% utilization at 1.6:1
gave. flow/floorplan.tcl sets it as constants, and it stays fixed. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

The layout figures come from run r08, the second ECO round on the routed database of run r06
(RTL of commit a345707), and the sign-off figures from a whole `signoff run` on that database.
runs/index.rst lists every run.
The whole run ended **SIGNOFF PASS** (28 checks passed, none open), and signoff/pending is empty.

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

## What is closed and what is open

Closed: the specification, the reference model, the two Murphi models (`make model`), the full
RTL (frozen), the self-checking testbench (all twelve runs pass, with coverage and the mutant
bars), and the layout from synthesis to a routed, filled GDS with scan stitched, signed off by
the whole `signoff run` in both modes at every corner (run r08). The project's own checks pass
on the same database.

The two smallest margins are the partial-load power (44.5% against 45%) and the port skew
(57.4 ps against 58.8 ps). The port skew comes from the registers behind the header check into
`rx_tready`, which the tree stage clocks late on purpose and which routing moves by a few
picoseconds; the ECO stage trims those with setup slack to spare.

`make signoff` has been run from a clean checkout of the flow before the second ECO round
(commit 1f17b8b, moved to 783224a before its ECO stage began, for the filler fix). It rebuilt
every stage to the routed, filled GDS and the first ECO round with exactly the figures of runs
r06 and r07, and its sign-off run on that round's database gave r07's result (setup +13.1 ps,
hold +9.3 ps, port skew 59.0 ps over the bar). The chain through `make eco2` has not run from a
clean checkout; the second round of r08 was started by its stage command, not by make.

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
| `make eco`, `make eco2` | two ECO rounds on the routed database (port-skew trim, timing and electrical repair on sign-off's parasitics, incremental routing); the second round's database, DEF, netlist and GDS are the ones signed off |
| `make signoff` | every stage from a clean checkout to GDS, the ECO, `signoff run` and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks: power shares, gated and SLVT shares, scan shift, four-state reset, CRC buffer on the netlist |
| `make check-clock-slew` | the slew at every clock-tree pin, at each corner and mode |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make model` | both Murphi models (rumur) |
| `make unit`, `make unit-regs` | the unit benches of the FP32 lane and the register path |
