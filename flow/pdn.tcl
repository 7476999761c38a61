# Power grid: the kit's M1/M2 rails and M5/M6 straps, single-track M7 straps beside the host-bus tracks

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# Each group of three M7 tracks starts with a host-bus track. VDD takes the group's second track and VSS its third,
# as 0.032 um wires: anything wider would reach the host-bus track.
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_tracks [$m7_grid getGridX]
set core_left [[$block getCoreArea] xMin]
set group_pitch [expr {$host_bus_every * 64}]
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
  set x [lindex $m7_tracks $index]
  if {$x - 16 > $core_left && $index % $host_bus_every == $host_bus_first + 1} {
    set first_vdd_track $x
    break
  }
}
set m7_offset [expr {($first_vdd_track - 16 - $core_left) / 1000.0}]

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

# Macros: their M4 supply pins are tied from the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
