# Scan flops: every flop of the synthesized netlist becomes an SDFH of the same drive and threshold voltage
source flow/common.tcl
read_libraries
read_db build/flow/synth/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb cannot swap masters with different pins, so each flop is rebuilt under its own name.
# DFFHQN and SDFH both give only QN, so the functional path keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "no scan twin for [$inst getName] ($master)"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  error "$left plain flops remain"
}

flow_metric scan_flops $swapped
write_stage
