# Global route, repair on its parasitics, antennas, fill and detailed route
source flow/common.tcl
read_stage cts
set block [ord::get_db_block]
set stage_dir build/flow/$::env(FLOW_STAGE)
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use HB*xp67_ASAP7_75t_*

# Constraints
# The global router takes the clock nets from the timer, so the SDC is read first. Scan enable stays free,
# as in the tree stage, so that its net is buffered and shift paths keep their hold repair.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Electrical repair ahead of routing (slew, capacitance, fanout; scan_en reaches every flop)
set_placement_parasitics
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Layers
# Signals use M2 to M7 (M1 for cell pins only) and the clock trees M5 and M6. The host-bus tracks on M7 carry
# obstructions from the floorplan, which both routers keep clear.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Global route
# It must end without overflow. On failure the congestion report shows where. The route rule in flow/flow.mk
# reads the overflow from the router's final congestion report in the stage's log.
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on global-route parasitics
# Slew and capacitance keep a 20% margin, since the extracted wires load more than the global-route estimate
# (r05 had 6 pins over the 0.32 ns slew limit at SS after routing).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# Clock balance on the global routes
# The tree stage balances the gate levels on placement's estimate, which misses the long branch and leaf
# wires that routing gives some subtrees: on run r14 the flops' skew at SS read 50.6 ps on it, 92.3 ps on the
# global routes and 120.2 ps after detailed routing, with the pair gate of lane pair 3 latest. Two global
# routes of one placement differ too: lane pair 3's flops came out 44 ps apart on a trial, where two clock
# nets behind its pair gate took detours. So the levels and the macros are balanced again here, on the
# global routes that detailed routing follows, each round's changed nets routed again before the next is
# measured.
source flow/clock_balance.tcl
set header_offset 30.0
set transmit_gate u_tx_egress.u_out_gate.u_icg
set transmit_offset 30.0
foreach inst [$block getInsts] {
  if {[regexp {^clkdelay_(\d+)$} [$inst getName] -> number] && $number >= $delay_index} {
    set delay_index [expr {$number + 1}]
  }
}
proc flop_skew {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  return [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
proc balance_parasitics {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
read_macro_tables
flow_metric core_clk_skew_global_before_ps [flop_skew]
flow_metric core_clk_mean_global_before_ps [format %.1f [mean_register_arrival core_clk]]
global_route -start_incremental
flow_metric clock_delay_cells_global [balance_tree BUFx2_ASAP7_75t_L 17.0 HB4xp67_ASAP7_75t_L 55.0]
set_macro_arrival
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_metric core_clk_skew_global_after_ps [flop_skew]
flow_metric core_clk_mean_global_after_ps [format %.1f [mean_register_arrival core_clk]]
dict for {macro gates} $macro_gates {
  foreach entry $gates {
    puts [format "%s %.1f ps from the register mean on the global routes" [lindex $entry 1] \
      [expr {[arrival [lindex $entry 1]] - $target}]]
  }
}
# The resizer stops at EST-0104 (inconsistent parasitics state) on global-route parasitics after cells were
# added this way; an estimate from placement first clears that state.
proc global_parasitics {} {
  set_placement_parasitics
  estimate_parasitics -placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
global_parasitics
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100

# Gates with a tight enable
# Delay cells added behind a gate clock it earlier against its flops, and its enable loses that time (a trial
# of the balancing above left 15 gate enables up to 34 ps short after setup repair). As in the tree stage,
# delay cells move ahead of each gate whose enable is under the repair margin, before hold repair.
global_route -start_incremental
flow_metric delay_cells_ahead_of_gates_global [move_tight_enables 15.0]
detailed_placement
global_route -end_incremental
global_parasitics
report_worst_slack -max
# The moves change those flops' and gates' clock arrivals after setup repair, so setup is repaired again, with
# buffering still allowed, before hold: on run r15's trial the flow's worst setup slack read 4.46 ps after the
# moves, under the 15 ps margin, and its routed block's sign-off setup at SS read 11.6 ps on an input-port path
# (tx_tready to a transmit data register, through a long wire that only a buffer shortens).
# Its margin is 30 ps, since the global-route estimate reads such long wires optimistically: on run r16 this
# repair, at 15 ps, saw the transmit data registers' paths from tx_tready at +17 ps and more and left them, the
# final stage's extraction put one at -1.2 ps, and sign-off failed it at -7.6 ps. At 30 ps on r16's tree stage
# the repair resized 93 cells (r16: 9) and added 6 buffers, and the path read +52.8 ps on the global routes.
# That path still reads about 40 ps better on the global routes than on the extraction with the same cells
# (+52.8 against +9.8 ps on r16's second ECO round): it crosses the block twice, and its last net runs 70 um
# from an OA211x2 to the register's AO21. So this repair sees tx_tready 40 ps later than the SDC's 590 ps,
# and the SDC's budget, with its own reference ($core_outside from constraints/func.sdc), is put back after it.
# On r16's tree stage that took the path to +95.0 ps on the global routes (103 cells resized, 22 up, 81 VT swaps,
# among them every buffer and gate of the path but the OA211), with the hold repair after it unchanged.
set_input_delay {*}$core_outside -max 630 [get_ports tx_tready]
repair_timing -setup -setup_margin 30 -repair_tns 100
set_input_delay {*}$core_outside -max 590 [get_ports tx_tready]
report_worst_slack -max
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_after_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5 -sort_by_slack

# Antennas
set antenna_violations [check_antennas -report_file $stage_dir/antenna_global.txt]
flow_metric antenna_violations_global $antenna_violations
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
}

# Fill
# Every row gets filler cells; taps stay where the floorplan put them.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Detailed route
# The database is kept ahead of detailed routing, which takes the global routes from it
write_db $stage_dir/global.odb
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log -drc_report_iter_step 5 -verbose 1

set antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]
flow_metric antenna_violations $antenna_violations
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
flow_metric detailed_route_violations $drc_count
write_stage
