# Detailed placement, then the placement's timing and picture
source flow/common.tcl
read_stage resize

# The channel blockages only steer global placement. The detailed placer would take them as full blockages
# and throw the channels' cells and taps out, so they go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

detailed_placement
optimize_mirroring
check_placement -verbose
write_stage

# Cells as placed, taps aside
set block [ord::get_db_block]
set cells 0
set buffers 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
flow_metric placed_cells $cells
flow_metric placed_buffers $buffers
flow_metric placed_cell_area_um2 [format %.1f $cell_area]
flow_metric placed_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]]
flow_metric placed_slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

read_sdc constraints/func.sdc
set_placement_parasitics
estimate_parasitics -placement
source flow/report_timing.tcl

# Picture: cells grey, flops and clock gates blue, buffers orange, macros green, pins red
source flow/layout_boxes.tcl
write_layout_boxes build/flow/place/boxes.txt
exec $::env(PYTHON_EXE) flow/layout_image.py build/flow/place/boxes.txt build/flow/place/place.png
