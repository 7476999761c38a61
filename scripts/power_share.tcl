# Standard-cell power of one workload window; sourced by power_share.py with netlist, spef, saif, scope, report
source build/flow/synth/settings.tcl

# Typical corner
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty [string map {_SS_ _TT_} $file]
}

# Netlist
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}
read_sdc constraints/func.sdc

# Parasitics
# Without extracted parasitics a placed database gets wire loads from placement, and a netlist none.
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: extracted, $spef"
} elseif {[[[ord::get_db_block] getDieArea] dx] > 0} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, without extracted parasitics"
} else {
  puts "parasitics: none, without extracted parasitics or placement"
}

# Activity
read_saif -scope $scope $saif
report_activity_annotation
report_power -digits 6
report_power -digits 6 -format json > $report
