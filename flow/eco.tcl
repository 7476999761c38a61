# ECO round on the routed block: timing repair on the source stage's extracted parasitics, the router's last
# markers, then incremental routing of what changed
source flow/common.tcl
set source_stage [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "final"}]
read_stage $source_stage
set block [ord::get_db_block]
set stage_dir build/flow/$::env(FLOW_STAGE)
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use HB*xp67_ASAP7_75t_*
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The source stage's own extraction, from the rules that sign-off extracts with. On run r08 its SPEF files
# equalled sign-off's byte for byte but for the date line.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/flow/$source_stage/$corner.spef
}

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

# Router markers left by the last detailed route
# The wires of every net named at a marker are taken up and routed again.
set marked {}
set markers build/flow/[expr {$source_stage eq "final" ? "route" : $source_stage}]/drc.rpt
if {[file exists $markers]} {
  set file [open $markers]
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
# The setup margin reaches the paths that sign-off's slack puts just above zero, such as tx_tready into the
# transmit output register (+13.3 ps at SS on r08).
repair_timing -setup -setup_margin 20 -repair_tns 100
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
# Cells that abut a changed one in its row lose their wires too, since a new neighbour can take the access
# point of a pin whose old wire ends there (DRT-1231). Cells in other rows keep theirs.
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - 300}] [$box yMin] [expr {[$box xMax] + 300}] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach window $near {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMin] != $y0} continue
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
# A pin that still has no access point stops the router. The nets of the pins named in the stage's log lose
# their wires and the router starts again, at most eight times.
file delete -force $stage_dir/drc.rpt
set routed [expr {![dict size $marked]}]
for {set attempt 0} {!$routed && $attempt < 8} {incr attempt} {
  if {![catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]} {
    set routed 1
    break
  }
  if {![string match *DRT-1231* $message]} { error $message }
  set file [open $stage_dir/[file tail $::env(FLOW_STAGE)].log]
  set pins [dict keys [dict create {*}[regexp -all -inline {Pin (\S+) does not have access point} [read $file]]]]
  close $file
  set retry {}
  foreach match $pins {
    regexp {Pin (\S+) does} $match -> pin
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "no instance for the pin $pin named by the router" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL"} { dict set retry [$net getName] 1 }
  }
  if {![dict size $retry]} { error "the router named no pin without an access point: $message" }
  puts "no access point at [llength $pins] pins: routing [join [dict keys $retry]] again"
  destroy_wires [dict keys $retry]
  flow_metric access_retry_nets [dict size $retry]
}
if {!$routed} { error "detailed routing still finds pins without access points after $attempt attempts" }
flow_metric detailed_route_attempts $attempt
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
