include = "signoff/inr_slice.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# sustained full-load BF16, from the first accepted beat to the last
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# scan ports in functional mode, on the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan enable in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift: the tester drives and strobes every port at a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# timing modes: functional first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/eco2/eco2.odb"
gds = "build/flow/eco2/eco2.gds"

# reset pins, each into a two-flop synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized by two plain flops in their own clock domain"

# register bridge: request and acknowledge synchronized, the fields they qualify held stable
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req*", "u_reg_file.core_ack*"]
reason = "four-phase handshake, each side synchronizes the other's flag with two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_we*", "u_reg_bridge.bridge_addr*", "u_reg_bridge.bridge_wdata*", "u_reg_file.core_rdata*"]
reason = "held in cfg_clk or core_clk flops from before the request or acknowledge rises until after it falls"

# scan flops and chains come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after synthesis, and again by clock leaf after the clock tree; scan_out comes tied low from the RTL"

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]"
]
reason = "reg_addr[1:0] select no register, and no writable register field reaches above bit 7 of reg_wdata"

# register accesses met by a core reset, with the host lowering reg_req after reg_ack or going straight on
[[extra_bench]]
top = "tb_core_reset_access"
files = ["tb/tb_core_reset_access.sv"]
plusargs = ["+host=hold", "+host=next"]
