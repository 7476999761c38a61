# Setup at SS, in the functional mode, on every path through a cell that the revision 2 ECO added, on the ECO
# database with its extracted parasitics. Release 1.2's target is at least 50 ps on each; ECO1_NEW_PATH_MIN_PS
# sets another bar. The clock tree's new buffers are left out: they carry the clock, not data.
source flow/common.tcl
source flow/timing_views.tcl
set stage_dir build/flow/[expr {[info exists ::env(ECO1_STAGE)] ? $::env(ECO1_STAGE) : "eco1"}]
set report_dir build/flow/$::env(FLOW_STAGE)
set bar [expr {[info exists ::env(ECO1_NEW_PATH_MIN_PS)] ? $::env(ECO1_NEW_PATH_MIN_PS) : 50.0}]
read_timing_views $::env(CORNERS)
read_db $stage_dir/eco1.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/$corner.spef
}
read_sdc constraints/func.sdc

set file [open $stage_dir/new_cells.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set pins {}
set cells 0
foreach name $names {
  set cell [get_cells -quiet [string map {\\ {}} $name]]
  if {$cell eq ""} { error "new cell $name is not in the database" }
  if {$name in {eco1_count_clkbuf eco1_gate_tap}} continue
  incr cells
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK GCLK}} continue
    lappend pins $pin
  }
}
# the worst path of each path group; a group's unconstrained paths report no finite slack and are left out
set worst ""
foreach path [find_timing_paths -through $pins -path_delay max -scenes slow -sort_by_slack -group_path_count 1 \
                -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path slack]]
  if {$slack > 1e6} continue
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {$worst eq ""} { error "no constrained path through the [llength $names] new cells" }
report_checks -through $pins -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full_clock_expanded > $report_dir/new_paths.setup.txt
flow_metric new_paths_cells $cells
flow_metric new_paths_setup_slack_ps [format %.1f $worst]
if {$worst < $bar} {
  puts [format "FAIL new_paths: worst setup at SS through the ECO's %d cells %.1f ps, under %.1f ps" $cells $worst $bar]
  exit 1
}
puts [format "PASS new_paths: worst setup at SS through the ECO's %d cells %.1f ps, at least %.1f ps" $cells $worst $bar]
