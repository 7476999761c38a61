# Pin sides, from the macros as placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]

# South macros of the two buffer columns, west to east
set south_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south_edges [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
  }
}
set south_edges [lsort -real $south_edges]
if {[llength $south_edges] != 8} {
  error "expected four buffer macros on the south edge"
}
set west_column [lindex $south_edges 0]
set gap_left [lindex $south_edges 3]
set gap_right [lindex $south_edges 4]
set east_column [lindex $south_edges end]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

# Streams on the west and east edges
set_io_pin_constraint -region left:* -pin_names [ports rx_*]
set_io_pin_constraint -region right:* -pin_names [ports tx_*]

# Register port in the south-west, under the bridge and register file
set_io_pin_constraint -region bottom:[expr {$core_left + 1}]-[expr {$west_column - 1}] -pin_names [ports reg_*]

# Clocks, resets and scan enable in the gap between the buffer columns, near the middle of the edge
set_io_pin_constraint -region bottom:[expr {$gap_left + 1}]-[expr {$gap_right - 1}] \
  -pin_names {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}

# Scan chains east of the buffer columns
set_io_pin_constraint -region bottom:[expr {$east_column + 1}]-[expr {$core_right - 1}] \
  -pin_names [concat [ports scan_in*] [ports scan_out*]]
