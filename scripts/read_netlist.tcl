# Loads the netlist named by CHECK_NETLIST: a database as it is, or Verilog over the kit's LEF
source build/flow/synth/settings.tcl
set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  puts "FAIL $check: no netlist at $netlist"
  exit 1
}
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]
