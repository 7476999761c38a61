# inr_slice

inr_slice is the receive-side in-network reduction slice of a 400G HPC NIC. It takes packets of
FP32 or BF16 vectors on a 128-bit AXI4-Stream port, adds every element into a 256-row
accumulation buffer in arrival order, rolls a packet back bit for bit when it ends with a CRC
error, and once a reduction has all its contributions it rounds the sums to the packet format
and sends them on a 128-bit transmit stream. It is one flat ASAP7 block at 850 MHz with eight
FP32 lanes (LANES = 8) and ten SRAM macros. doc/interface.rst is the specification seen at the
ports and registers, doc/plan.rst the design with its floorplan and clocking, and
doc/design_review.rst the review table.

![Routed layout, run r05](runs/img/r05_final_small.png)

## Targets and results

The layout figures come from run r05 (RTL of commit 0b7e863, flow of commit 7f14976), the
sign-off figures from `signoff run` on that layout, run group by group. inr_slice is **not
signed off**: the items below marked as missed stand in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Receive throughput (bench_rx_gbps) | at least 108.8 Gb/s | 108.91 Gb/s | test=workload |
| Setup at SS, func | slack at least 0 | -24.2 ps, 5 endpoints (missed) | signoff timing, r05 |
| Hold at FF and SS, func and shift | slack at least 0 | FF +1.3 ps; SS -0.65 ps on one scan input (missed) | signoff timing, r05 |
| Setup at SS, shift | slack at least 0 | +960 ps | r05 |
| Placed setup at SS before the tree | within about 5% of 1.176 ns (-59 ps) | -2.0 ps | r03 |
| Clock-pin slew at TT | at most 60 ps | 85.5 ps on 12 of 4,758 pins (missed) | signoff clocks, r05 |
| Port registers about the mean arrival | 5% of the period | 47.8 ps at SS (58.8 allowed) | r05 |
| Static IR drop | at most 2% per rail | VDD 14.98%, VSS 2.65% (missed) | signoff ir, r05 |
| DRC, LVS | no marker, every pin on its net | pass, pass | signoff decks, r05 |
| Routing, antennas | no violation | 0 router violations, 0 antenna violations | signoff layout, r05 |
| Gate-level bench, equivalence, RTL match, crossings | pass | pass | signoff gatesim, logic, r05 |
| Cells | about 50,000 placed | 40,428 with taps and hold buffers (synthesis 38,968) | r03, r05 |
| Utilization at the floorplan | 52% | 51.8% (53.9% routed) | r03, r05 |
| Outline, width to height | 1.6:1 | core 177.120 x 110.160 um (1.608:1), die 181.440 x 114.480 um | r03 |
| SLVT share of cells | at most 35% | 12.7% | make slvt-share, r05 |
| Flops behind clock gates | at least 90% | 99.6% of 4,758 | make gated-share, r05 |
| Idle power | at most 15% of full load | 6.1% of 16.65 mW (standard cells, TT, extracted parasitics) | make power-share, r05 |
| Partial-load power | at most 45% of full load | 44.5% | make power-share, r05 |
| CRC-failure run on the netlist | buffer bit-identical to the model | 2,304 words, 0 mismatches | make crc-buffer, r05 |
| Scan chains | 8 on core_clk, 1 on cfg_clk, complete | 9 of 9 shift, 587 to 588 and 57 flops | make scan-shift, r05 |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants |

Figures that involve the ten macros rest on their typical-only Liberty (derated by 10%) and are
estimates.

## What is closed and what is open

Closed: the specification, the reference model, the two Murphi models (`make model`), the full
RTL, the self-checking testbench (all twelve runs pass, with coverage and the mutant bars), the
flow from synthesis to a routed, filled GDS with scan stitched, DRC, LVS, gate-level
simulation, equivalence and crossings.

Open, each in signoff/pending: setup at SS (the `tx_tready` path into a clock-gate enable of
tx_egress needs an RTL change, and the header check into `rx_tready` is a few ps short), one
hold path at SS, clock-pin slew behind a few clock gates, ten slew and port-buffer items, and
the IR drop, whose VDD grid reaches the edge through one M7 pin. The RTL is not frozen yet,
because the setup fix is an RTL change.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow, each stage saving a database in build/flow |
| `make signoff` | every stage from a clean checkout to GDS, the ECO, `signoff run` and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks: power shares, gated and SLVT shares, scan shift, four-state reset, CRC buffer on the netlist |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make model` | both Murphi models (rumur) |
| `make unit`, `make unit-regs` | the unit benches of the FP32 lane and the register path |
