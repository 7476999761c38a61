# Synthesis of revision 2's new logic alone (eco/eco1/delta.sv) into RVT cells, for flow/eco1.tcl
yosys -import
source build/flow/synth/settings.tcl

set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libs [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
lappend libs $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach lib $libs {
  read_liberty -lib $lib
}

read_verilog -sv eco/eco1/delta.sv
synth -top eco1_delta -flatten
opt_clean -purge

# The same cells are kept from mapping as in the block's synthesis. The flops are black boxes to ABC, so its
# delay target stands for the count's own path from clock to data, which a ripple carry would take most of.
set abc_libs {}
foreach lib [lrange $libs 0 3] {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* \
  -script {+strash;dch,-f;map,-D,300;topo;upsize,-D,300;dnsize,-D,300}
opt_clean -purge
stat
write_json build/eco1/delta/delta.json
write_verilog -noattr build/eco1/delta/delta.v
