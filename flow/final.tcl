# Final database, netlist, DEF and parasitics of the routed block
source flow/common.tcl
read_stage route
set stage_dir build/flow/$::env(FLOW_STAGE)
set block [ord::get_db_block]

# The database and the DEF go out ahead of extraction, which drops the router's patches
write_stage
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# Cells and utilization, taps and fill aside
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
flow_metric final_cells $cells
flow_metric final_cell_area_um2 [format %.1f $cell_area]
flow_metric final_utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]]

# Parasitics
# The kit has one set of extraction rules, so the corners' SPEF files differ in name only.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner [concat $::env(CORNERS) typical] {
  write_spef $stage_dir/$corner.spef
}
