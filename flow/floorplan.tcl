# Floorplan: outline, macros, channels, host-bus tracks, taps, grid and pins
source flow/common.tcl
read_stage scan

set block [ord::get_db_block]
set db [ord::get_db]

# Measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is fixed at RTL freeze. It came from cells and macros filling 52% of a core 1.6 times as wide
# as high, with the core height a multiple of 2.16 um (8 rows and 45 M4 tracks), so that macros flush with
# either edge keep their pins on M4 tracks, and the die width a multiple of 1.728 um (32 sites and 9 M7 track
# groups), so that the host-bus tracks line up across abutted slices. A netlist that no longer fits near 52%
# stops here.
set margin 2.16
set die_width 181.440
set die_height 114.480
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 0.50 || $utilization > 0.54} {
  error [format "cells and macros fill %.1f%% of the frozen core, outside 50 to 54%%" [expr {100 * $utilization}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set buffer_macros [macros_of fakeregfile_128x64]
set undo_macros [macros_of fakeram_256x128]
if {[llength $buffer_macros] != 8 || [llength $undo_macros] != 2} {
  error "expected 8 buffer and 2 undo macros, found [llength $buffer_macros] and [llength $undo_macros]"
}
set buffer_master [$db findMaster fakeregfile_128x64]
set buffer_width [expr {[$buffer_master getWidth] / 1000.0}]
set buffer_height [expr {[$buffer_master getHeight] / 1000.0}]
set undo_master [$db findMaster fakeram_256x128]
set undo_width [expr {[$undo_master getWidth] / 1000.0}]
set undo_height [expr {[$undo_master getHeight] / 1000.0}]

# Channels
# A channel holds a halo for pin access on each side, and rows for about five hold buffers per macro input at
# half density. Widths are rounded up to 1.08 um (20 sites), and are at least 8.64 um so that every row
# segment between the halos crosses a pair of M5 straps.
proc macro_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
      incr count
    }
  }
  return $count
}
set pin_halo 1.08
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / 1e6}]
proc channel_width {master height halo hold_area} {
  set hold_room [expr {2 * 5 * [macro_inputs $master] * $hold_area / 0.5 / $height}]
  return [expr {max(8.64, 1.08 * ceil((2 * $halo + $hold_room) / 1.08))}]
}
set buffer_channel [channel_width $buffer_master $buffer_height $pin_halo $hold_area]
set undo_channel [channel_width $undo_master $undo_height $pin_halo $hold_area]

# Undo macros
# Face to face in the east centre, half 0 mirrored (FN) to the west of their channel. An east strip of 8% of
# the core width stays free for drain and transmit, next to the transmit pins.
set undo_pair_width [expr {2 * $undo_width + $undo_channel}]
set east_strip [expr {0.054 * round(0.08 * $core_width / 0.054)}]
set undo_left [expr {0.054 * floor(($core_right - $east_strip - $undo_pair_width) / 0.054)}]
set undo_bottom [expr {$core_bottom + 2.16 * round(($core_height - $undo_height) / 2 / 2.16)}]
place_macro -macro_name [lindex $undo_macros 0] -location [list [format %.3f $undo_left] $undo_bottom] -orientation MY -exact
place_macro -macro_name [lindex $undo_macros 1] \
  -location [list [format %.3f [expr {$undo_left + $undo_width + $undo_channel}]] $undo_bottom] -orientation R0 -exact

# Buffer macros
# Lane pair k owns macro k of each bank. Its bank 0 macro is mirrored (FN) and its bank 1 macro upright (N),
# so both pin edges face the pair's channel. Pairs 0 and 1 stand along the north edge and pairs 2 and 3
# along the south edge; pairs 0 and 2 form the west column, 1 and 3 the east column. The columns leave a gap
# of half a column for the clock and reset pins, centred on the core unless that brings the east column
# closer than a channel to the undo macros, in which case both columns move west.
set column_width [expr {2 * $buffer_width + $buffer_channel}]
set column_gap [expr {0.054 * round($column_width / 2 / 0.054)}]
set west_column [expr {$core_middle - $column_gap / 2 - $column_width}]
set east_limit [expr {$undo_left - $buffer_channel - $column_width - $column_gap - $column_width}]
set west_column [expr {0.054 * floor(min($west_column, $east_limit) / 0.054)}]
set east_column [expr {$west_column + $column_width + $column_gap}]
set north_row [expr {$core_top - $buffer_height}]
set south_row $core_bottom

# Instance names carry the bank and the macro index, which is the lane pair, in this order
foreach name $buffer_macros {
  lassign [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] {set index}] bank pair
  set x [expr {$pair % 2 == 0 ? $west_column : $east_column}]
  set y [expr {$pair < 2 ? $north_row : $south_row}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list [format %.3f $x] $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [format %.3f [expr {$x + $buffer_width + $buffer_channel}]] $y] \
      -orientation R0 -exact
  }
}
foreach name [concat $buffer_macros $undo_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Channel blockages
# Cells may take at most 40% of a channel during placement, which keeps room for the hold buffers that repair
# adds next to the macro pins later.
set channel_density 40
foreach x [list $west_column $east_column] {
  foreach y [list $north_row $south_row] {
    create_blockage -max_density $channel_density -region [list [expr {$x + $buffer_width}] $y \
      [expr {$x + $buffer_width + $buffer_channel}] [expr {$y + $buffer_height}]]
  }
}
create_blockage -max_density $channel_density -region [list [expr {$undo_left + $undo_width}] $undo_bottom \
  [expr {$undo_left + $undo_width + $undo_channel}] [expr {$undo_bottom + $undo_height}]]

# Host-bus tracks
# One M7 track in three, from the die's first track, belongs to the host bus over the block. An obstruction
# on each keeps the router and every later step off it.
set host_bus_first $::env(HOST_BUS_FIRST)
set host_bus_every $::env(HOST_BUS_EVERY)
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set die [$block getDieArea]
set reserved 0
for {set index $host_bus_first} {$index < [llength $m7_tracks]} {incr index $host_bus_every} {
  set x [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [$die yMax]
  incr reserved
}

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $pin_halo -halo_width_y 0.54

# Grid
source flow/pdn.tcl

# Pins
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

flow_metric die_um [format "%.3f x %.3f" $die_width $die_height]
flow_metric core_um [format "%.3f x %.3f" $core_width $core_height]
flow_metric cell_area_um2 [format %.1f $cell_area]
flow_metric macro_area_um2 [format %.1f $macro_area]
flow_metric utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
flow_metric buffer_channel_um $buffer_channel
flow_metric undo_channel_um $undo_channel
flow_metric host_bus_tracks $reserved
write_stage
