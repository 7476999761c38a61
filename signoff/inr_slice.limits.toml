# inr_slice limits, from the specification
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# supply current of the macros for the drop analysis
[power.macro_mw]
fakeregfile_128x64 = 1.4
fakeram_256x128 = 1.1

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# receive stream, west edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# transmit stream, east edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register port on cfg_clk, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained receive rate of the workload run
[[goal]]
figure = "bench_rx_gbps"
min = 108.8

# outline fixed at RTL freeze: 52% utilization at 1.6:1 gave a die of 181.440 x 114.480 um
[[goal]]
figure = "die_area_um2"
max = 20771.3
