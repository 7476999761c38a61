# Power grid: the kit's M1/M2 rails and M5/M6 straps, single-track M7 straps beside the host-bus tracks

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# Each group of three M7 tracks starts with a host-bus track. VDD takes the group's second track and VSS its third,
# as 0.032 um wires centred on their tracks: anything wider would reach the host-bus track.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_left [[$block getCoreArea] xMin]
set group_pitch [expr {$host_bus_every * 64}]
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
  set x [lindex $m7_tracks $index]
  if {$x - 16 > $core_left && $index % $host_bus_every == $host_bus_first + 1} {
    set first_vdd_track $x
    break
  }
}
set m7_offset [expr {($first_vdd_track - $core_left) / 1000.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {28 * $group_pitch / 1000.0}] \
  -offset $m7_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros
# The macros draw up to 2 mA each through their M4 pins, so their own M5 straps at 1.728 um carry it
# up to the M6 straps. There is no halo, because a halo strips the via stacks from every rail that runs along
# a macro edge and leaves those rails fed from beyond the macro's far end.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.504 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Host-bus obstructions
# pdngen drops a strap that lies exactly one spacing from an obstruction, which every M7 strap does. The
# obstructions are narrowed by 1 nm while the grid is built, and restored afterwards.
set host_bus_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend host_bus_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach box $host_bus_boxes {
  lassign $box x_min y_min x_max y_max
  odb::dbObstruction_create $block $m7 [expr {$x_min + 1}] $y_min [expr {$x_max - 1}] $y_max
}

pdngen

foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach box $host_bus_boxes {
  odb::dbObstruction_create $block $m7 {*}$box
}
