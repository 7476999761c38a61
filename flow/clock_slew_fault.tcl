# A bad copy of the final database for the clock slew check: the clock buffer with the most register sinks
# becomes an HB1xp67 delay cell, whose edge at those sinks is far slower than 60 ps
source build/flow/synth/settings.tcl
read_db build/flow/final/final.odb
set block [ord::get_db_block]

set weakest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks [llength [lmap iterm [$net getITerms] {
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]]
  if {$sinks > $most} {
    set most $sinks
    set weakest $inst
  }
}
$weakest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "[$weakest getName] now an HB1xp67, driving $most registers"
file mkdir build/flow/check_faults
write_db build/flow/check_faults/clock_slew.odb
