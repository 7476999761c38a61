# inr_slice

inr_slice is the receive-side in-network reduction slice of a 400G HPC NIC. It takes packets of
FP32 or BF16 vectors on a 128-bit AXI4-Stream port, adds every element into a 256-row
accumulation buffer in arrival order, rolls a packet back bit for bit when it ends with a CRC
error, and once a reduction has all its contributions it rounds the sums to the packet format
and sends them on a 128-bit transmit stream. It is one flat ASAP7 block at 850 MHz with eight
FP32 lanes (LANES = 8) and ten SRAM macros. doc/interface.rst is the specification seen at the
ports and registers, doc/plan.rst the design with its floorplan and clocking, and
doc/design_review.rst the review table.

![Placed layout, run r03](runs/img/r03_place_small.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Receive throughput (bench_rx_gbps) | at least 108.8 Gb/s | 108.91 Gb/s | test=workload, 0b7e863 |
| Placed setup WNS at SS, func (ideal clocks) | within about 5% of 1.176 ns (-59 ps) | -2.0 ps, TNS -2.0 ps | r03, 0b7e863 |
| Placed cells | about 50,000 | 36,071 before hold repair (synthesis 38,968, estimate with hold buffers 46,108) | r03, 0b7e863 |
| Utilization at the floorplan | 52% | 51.8% (50.8% after placement) | r03 |
| Outline, width to height | 1.6:1 | core 177.120 x 110.160 um (1.608:1) | r03 |
| SLVT share of cells | at most 35% | 18.3% synthesis, 13.5% placed | r03 |
| Flops behind clock gates | at least 90% | 99.6% of 4,732 (scripts/gated_share.tcl on r02's placed netlist) | r02 |
| Accept to write | at most 8 cycles | RTL assertion, holds in every bench run | bench |
| Idle power share | at most 15% of full load | 1.5% of 9.378 mW (estimate: synthesized netlist, TT, no parasitics) | make power-share, 0b7e863 |
| Partial-load power share | at most 45% of full load | 39.6% (same estimate) | make power-share, 0b7e863 |
| Static IR drop | at most 2% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run yet (no routed layout) | |

## What is closed and what is open

Closed: the specification, the reference model, the two Murphi models (`make model`), the full
RTL, the self-checking testbench (all twelve runs pass), the mutant bars, and the flow through
detailed placement at 850 MHz with scan stitched.

Open: clock tree, routing, GDS and the whole sign-off run; power, IR drop and the project's own
sign-off scripts; coverage. Every open sign-off item stands in signoff/pending with its reason.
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
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in build/flow |
| `make ci-flow` | synthesis through global placement with the CI checks |
| `make model` | both Murphi models (rumur) |
| `make unit`, `make unit-regs` | the unit benches of the FP32 lane and the register path |
