# ECO round on the routed block: timing repair on sign-off's parasitics (the flow's own without a sign-off run),
# the router's last markers, then incremental routing of what changed
source flow/common.tcl
set source_stage [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "final"}]
read_stage $source_stage
set block [ord::get_db_block]
set stage_dir build/flow/$::env(FLOW_STAGE)
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use HB*xp67_ASAP7_75t_*
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Sign-off names its corners after the kit's (SS and FF).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set signoff_spef build/signoff/inr_slice/parasitics
set kit_corner {slow SS fast FF}
# A sign-off run's parasitics serve only when they were extracted from this final database, not an older one.
set source own
set source_time [file mtime build/flow/$source_stage/$source_stage.odb]
if {[file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]
    && [file mtime $signoff_spef/SS.spef] > $source_time && [file mtime $signoff_spef/FF.spef] > $source_time} {
  set source signoff
}
foreach corner $::env(CORNERS) {
  if {$source eq "signoff"} {
    read_spef -corner $corner $signoff_spef/[dict get $kit_corner $corner].spef
  } else {
    read_spef -corner $corner build/flow/$source_stage/$corner.spef
  }
}
flow_metric parasitics $source

# Scan enable stays free, as in the tree and routing stages
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

proc slack_metrics {when} {
  flow_metric ${when}_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}
slack_metrics before

# Router markers left by the routing stage
# The wires of every net named at a marker are taken up and routed again.
set marked {}
if {[file exists build/flow/route/drc.rpt]} {
  set file [open build/flow/route/drc.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[string match PIN/* $source] || [string match obs* $source]} continue
      set net [$block findNet [string map {net: ""} $source]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
    }
  }
  close $file
}
flow_metric marked_nets [dict size $marked]

# Repairs
# Cells that the repair leaves alone stay LOCKED through detailed placement, so only new and resized cells move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Port-skew trim
# The tree stage clocks the stream-input registers up to 45 ps after the mean arrival by a BUFx12 each, and
# routing can take them near the 58.8 ps port-skew bar (59.0 ps at SS after the first round on r06). A register
# over 50 ps whose own setup slack exceeds 60 ps goes back onto its buffer's input net, and the buffer goes.
# Hold repair below covers the paths that it now launches earlier.
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]
set trimmed 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_skew_* [$buffer getName]]} continue
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $sinks] != 1} continue
  set register [[lindex $sinks 0] getInst]
  set lateness [expr {[get_property [get_pins [$register getName]/CLK] arrival_max_rise] - $mean_arrival}]
  set slack [get_property [get_pins [$register getName]/D] slack_max]
  puts [format "%s: %.1f ps after the mean, setup slack %.1f ps" [$register getName] $lateness $slack]
  if {$lateness <= 50 || $slack <= 60} continue
  [lindex $sinks 0] disconnect
  [lindex $sinks 0] connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set marked [$input getName] 1
  incr trimmed
}
flow_metric skew_buffers_removed $trimmed

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
flow_metric changed_cells [llength $changed]

# Nets whose pins changed or moved, and the marked ones, lose their wires and are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
  }
}
# The wires of cells beside a changed one go too: the router can otherwise find no access to their pins
# (DRT-1231) on nets that the repair never touched.
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  dict set near [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 300}]] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach window [dict keys $near] {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
    }
    break
  }
}
proc destroy_wires {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires [dict keys $marked]
flow_metric rerouted_nets [dict size $marked]
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
# A pin that still has no access point stops the router. Its net loses its wires and the router starts again,
# at most five times; the pin is read from the stage's log.
file delete -force $stage_dir/drc.rpt
for {set attempt 0} {[dict size $marked] && $attempt < 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]} break
  if {![string match *DRT-1231* $message]} { error $message }
  set file [open $stage_dir/eco.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  set pin [lindex $pins end]
  set inst [$block findInst [file dirname $pin]]
  set net [[$inst findITerm [file tail $pin]] getNet]
  puts "no access point at $pin: routing [$net getName] again"
  destroy_wires [list [$net getName]]
  flow_metric access_retry_net [$net getName]
}
filler_placement $fillers
check_placement -verbose
global_connect

set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
flow_metric detailed_route_violations $drc_count
flow_metric antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]

# The database, the DEF and the netlist go out ahead of extraction, which drops the router's patches
write_stage
write_def $stage_dir/$::env(FLOW_STAGE).def
write_verilog $stage_dir/$::env(FLOW_STAGE).v

# Parasitics of the patched block for the flow's own timing report, after the database is written
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner [concat $::env(CORNERS) typical] {
  write_spef $stage_dir/$corner.spef
}
