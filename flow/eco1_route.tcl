# Detailed routing of the revision 2 ECO, in sessions from DEF. The scratch session routes only the ECO's
# nets, with every other net held as special wiring that the router takes as fixed, so it leaves the rest of
# the block's wires where they are and takes minutes instead of the whole-block passes of a routed database.
# The check session runs the router's checker on the full DEF with the ECO's routes spliced in. The final
# session reads that DEF, puts fill back and writes the outputs.
source flow/common.tcl
set stage_dir [expr {[info exists ::env(FLOW_ECO1_DIR)] ? $::env(FLOW_ECO1_DIR) : "build/flow/eco1"}]
set out_dir build/flow/$::env(FLOW_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

if {$::env(FLOW_ECO1_STEP) eq "scratch"} {
  read_def $stage_dir/scratch.def
  read_guides $stage_dir/eco1_scratch.guide
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
  # The ECO's nets settle within a few iterations. A marker that stays is against a held wire, which no further
  # iteration moves (on the first full trial two stayed from the 6th of 24, and on trial T13 no marker went
  # after the 7th of 12), so the passes stop at 8 and flow/eco1_route.sh takes it up.
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 8 -verbose 1
  set file [open $out_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  flow_metric scratch_route_violations $markers
  write_def $out_dir/routed.def
  if {$markers} { error "$markers router markers left, see $out_dir/drc.rpt" }
  exit
}

# The router's checker on the spliced DEF, where the held nets are regular wiring again, on the boxes in
# FLOW_ECO1_CHECK_BOXES (database units, four numbers each), each box's report after a line naming it
if {$::env(FLOW_ECO1_STEP) eq "check"} {
  read_def $stage_dir/spliced.def
  set boxes $::env(FLOW_ECO1_CHECK_BOXES)
  if {![llength $boxes] || [llength $boxes] % 4} { error "no boxes to check: '$boxes'" }
  set out [open $out_dir/drc.rpt w]
  set index 0
  foreach {x0 y0 x1 y1} $boxes {
    file delete $out_dir/drc_$index.rpt
    drt::check_drc -output_file $out_dir/drc_$index.rpt -box [list $x0 $y0 $x1 $y1]
    set file [open $out_dir/drc_$index.rpt]
    puts $out "box $x0 $y0 $x1 $y1"
    puts -nonewline $out [read $file]
    close $file
    incr index
  }
  close $out
  exit
}

read_libraries
read_def $stage_dir/spliced.def
set block [ord::get_db_block]

# The masters' pin types as the start database has them, and its block's property below. The LEFs give the macros' clock pins as signals, and
# the flow's databases have them as clocks since the libraries were linked; without this the own checks'
# clock tracing lost the macros' clock gates on the last trial.
set start [odb::dbDatabase_create]
odb::read_db $start build/flow/eco2/eco2.odb
set retyped 0
foreach lib [$start getLibs] {
  foreach master [$lib getMasters] {
    set ours [[ord::get_db] findMaster [$master getName]]
    if {$ours eq "NULL"} continue
    foreach mterm [$master getMTerms] {
      set pin [$ours findMTerm [$mterm getName]]
      if {$pin ne "NULL" && [$pin getSigType] ne [$mterm getSigType]} {
        $pin setSigType [$mterm getSigType]
        incr retyped
      }
    }
  }
}
# The cell area that the floorplan sized the core from, a property of the block that DEF does not carry
set sized_from [odb::dbDoubleProperty_find [[$start getChip] getBlock] floorplan_cell_area_um2]
if {$sized_from eq "NULL"} { error "the start database has no floorplan_cell_area_um2" }
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 [$sized_from getValue]
odb::dbDatabase_destroy $start
flow_metric master_pins_retyped $retyped
source $::env(PLATFORM_DIR)/setRC.tcl


# Fill in the sites that the ECO cells left open, and the supply pins of the new cells
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
set before [llength [$block getInsts]]
filler_placement $fillers
flow_metric fill_added [expr {[llength [$block getInsts]] - $before}]
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Unrouted nets and antennas
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts "net [$net getName] has no wire"
  incr open
}
flow_metric unrouted_nets $open
flow_metric antenna_violations [check_antennas -report_file $stage_dir/antenna.txt]

write_db $stage_dir/eco1.odb
write_def $stage_dir/eco1.def
write_verilog $stage_dir/eco1.v

# Parasitics for the flow's own timing report, after the database is written
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner [concat $::env(CORNERS) typical] {
  write_spef $stage_dir/$corner.spef
}
if {$open} { error "$open nets have no wire" }
