# inr_slice functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is held low in functional mode, which also keeps every clock gate's test enable off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical view, so they get twice the standard cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Receive stream, west edge
set core_outside [at_mean_arrival core_clk]
set rx_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_crc_err}]
set_input_delay {*}$core_outside -max 470 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 470 [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_tready]

# Transmit stream, east edge
set_input_delay {*}$core_outside -max 590 [get_ports tx_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_tready]
set tx_outputs [get_ports {tx_tvalid tx_tdata[*] tx_tlast}]
set_output_delay {*}$core_outside -max 590 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# Register port on cfg_clk, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 2250 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 2250 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan ports
# scan_in and scan_out carry data only in shift, but the chain ends are timed here too, on the stream budgets.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 590 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 590 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# Reset pins
# Both resets are asynchronous at the pins and enter two-flop synchronizers in their own domain.
# Bound the wire to the first stage to one core_clk period, and drop the hold check that has no meaning there.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register bridge
# bridge_req and core_ack are synchronized by two flops on the far side, and address, write flag, write data
# and read data are held stable while they are high. Bound every path between the domains to one core_clk period
# so that the held fields settle before the synchronized handshake is seen, and drop the hold checks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
