# SLVT share of the standard cells in a netlist; fill, taps and decaps are left out
set check slvt_share
source scripts/read_netlist.tcl

set limit 35.0
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
if {$cells == 0} {
  puts "FAIL slvt_share: no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $cells [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [dict get $counts other]]
puts [format "%s slvt_share: %.1f%% of %d standard cells are SLVT (at most %.0f%%) in %s" \
  [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $cells $limit [file tail $netlist]]
exit [expr {$share <= $limit ? 0 : 1}]
