# Cell counts, area and threshold-voltage share of the synthesized netlist
source flow/common.tcl
read_libraries
read_db build/flow/synth/1_synth.odb

set block [ord::get_db_block]
set count 0
set area 0.0
set buffers 0
set ties 0
set flops 0
set gates 0
set slvt 0
set macros 0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![string match *clk $pin]} { incr macro_inputs }
    }
    continue
  }
  incr count
  set area [expr {$area + $cell_area}]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^TIE} $name]} { incr ties }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  if {[regexp {_SL$} $name]} { incr slvt }
}

# Cells by master
set by_master {}
foreach inst [$block getInsts] { dict incr by_master [[$inst getMaster] getName] }
set report [open build/flow/synth_report/masters.txt w]
foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $by_master] { puts $report "$number $name" }
close $report

# Hold buffers that the macros' inputs will need at the fast corner
set hold_buffers [expr {5 * $macro_inputs}]

flow_metric synth_cells $count
flow_metric synth_cells_without_buffers [expr {$count - $buffers - $ties}]
flow_metric synth_buffers $buffers
flow_metric synth_flops $flops
flow_metric synth_clock_gates $gates
flow_metric synth_cell_area_um2 [format %.1f $area]
flow_metric macros $macros
flow_metric macro_area_um2 [format %.1f $macro_area]
flow_metric macro_inputs $macro_inputs
flow_metric slvt_share_pct [format %.1f [expr {100.0 * $slvt / $count}]]
flow_metric placed_cells_estimate [expr {$count + $hold_buffers}]
