# Power of every cell in one activity window at TT, with the database's extracted parasitics; run by power.py
source build/flow/synth/settings.tcl

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty [string map {_SS_ _TT_} $file]
}
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc

read_spef $::env(POWER_SPEF)
puts "parasitics: extracted, $::env(POWER_SPEF)"

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_OUT).groups.json

# Cells with power, by database name. Kind here is only what the master says; power.py moves clock gates and
# clock buffers to the clock kind from cell_units.tcl.
set out [open $::env(POWER_OUT).cells.tsv w]
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  if {$total == 0.0} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set kind combinational
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { set kind sequential }
    }
  }
  puts $out [join [list [$inst getName] [$master getName] $kind $internal $switching $leakage] "\t"]
}
close $out
puts "cells written to $::env(POWER_OUT).cells.tsv"
