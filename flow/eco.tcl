# ECO round on the routed block: timing repair on sign-off's parasitics (the flow's own without a sign-off run),
# the router's last markers, then incremental routing of what changed
source flow/common.tcl
read_stage final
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
set source own
if {[file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]} { set source signoff }
foreach corner $::env(CORNERS) {
  if {$source eq "signoff"} {
    read_spef -corner $corner $signoff_spef/[dict get $kit_corner $corner].spef
  } else {
    read_spef -corner $corner build/flow/final/$corner.spef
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
foreach name [dict keys $marked] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
flow_metric rerouted_nets [dict size $marked]
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set fillers [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L]
if {[dict size $marked]} {
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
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
estimate_parasitics -global_routing
slack_metrics after
write_stage
