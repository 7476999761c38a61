# Detailed routing of an ECO round, fill and the round's outputs, from the database that flow/eco.tcl wrote
# after incremental global routing. flow/eco_route.sh runs it once for each attempt, in a new session.
#
# A pin without an access point (DRT-1231) stops the router. The four stops of runs r11 and r12 were at kept
# wires that break on a pin, which flow/eco.tcl now takes up. Should another stop occur, the next attempt also
# takes up the wires of every net on the named pins' cells, which are listed in access_pins.txt, one
# 'instance/pin' a line.
source flow/common.tcl
set eco_stage $::env(FLOW_ECO_STAGE)
set eco_dir build/flow/$eco_stage
set stage_dir build/flow/$::env(FLOW_STAGE)
read_libraries
read_db $eco_dir/global_route.odb
set block [ord::get_db_block]
set_dont_use $::env(FLOW_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

set rerouted {}
set file [open $eco_dir/rerouted_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} { dict set rerouted $name 1 }
}
close $file

set taken 0
if {[file exists $eco_dir/access_pins.txt]} {
  set file [open $eco_dir/access_pins.txt]
  foreach pin [split [string trim [read $file]] \n] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "access pin $pin is not in the database"
    }
    foreach cell_pin [[$iterm getInst] getITerms] {
      set net [$cell_pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
      dict set rerouted [$net getName] 1
    }
  }
  close $file
}
flow_metric access_nets_taken_up $taken

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
file delete -force $eco_dir/drc.rpt
if {[dict size $rerouted]} {
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}
filler_placement $fillers
check_placement -verbose
global_connect

set drc_count 0
if {[file exists $eco_dir/drc.rpt]} {
  set file [open $eco_dir/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
flow_metric detailed_route_violations $drc_count
flow_metric antenna_violations [check_antennas -report_file $eco_dir/antenna.txt]

# The database, the DEF and the netlist go out ahead of extraction, which drops the router's patches
write_db $eco_dir/$eco_stage.odb
write_def $eco_dir/$eco_stage.def
write_verilog $eco_dir/$eco_stage.v

# Parasitics of the patched block for the flow's own timing report, after the database is written
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner [concat $::env(CORNERS) typical] {
  write_spef $eco_dir/$corner.spef
}
