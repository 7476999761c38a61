# Scan chains by location: 8 balanced chains on core_clk, one on cfg_clk
source flow/scan_common.tcl

# Serpentine through rows of 2.16 um, west to east in one row and back in the next
proc serpentine {flops upward} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {int($y / 2160)}] [list $x $flop]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    foreach entry [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $rows $row]] {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain runs up the west half of its flops and back down the east half, so that it starts and ends
# near the south edge.
proc chain_order {flops} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domains {}
foreach flop $flops {
  dict set domains [$flop getName] [clock_domain $flop]
}

# Synchronizers
set first_stages {}
set second_stage_of {}
foreach flop $flops {
  lassign [chain_source [$flop findITerm D]] kind source
  set crossing [expr {($kind eq "port" && $source in {core_rst_n cfg_rst_n})
    || ($kind eq "cell" && [regexp {^SDFH} [[$source getMaster] getName]]
        && [dict get $domains [$source getName]] ne [dict get $domains [$flop getName]])}]
  if {!$crossing} continue
  set loads [sole_flop_load [[$flop findITerm QN] getNet]]
  lassign [lindex $loads 0] load pin
  if {[llength $loads] == 1 && $pin eq "D" && [regexp {^SDFH} [[$load getMaster] getName]]} {
    lappend first_stages $flop
    dict set second_stage_of [$flop getName] $load
  }
}
set second_stages [dict values $second_stage_of]

# Chains
set core_flops {}
set cfg_flops {}
foreach flop $flops {
  if {$flop in $second_stages} continue
  switch [dict get $domains [$flop getName]] {
    core_clk { lappend core_flops $flop }
    cfg_clk { lappend cfg_flops $flop }
    default { error "[$flop getName] is clocked by neither core_clk nor cfg_clk" }
  }
}
set core_flops [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [$flop getLocation] 0] $flop}]]
set chains {}
set core_chains 8
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [chain_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]]
}
lappend chains [chain_order $cfg_flops]

set chains [lmap order $chains {
  set with_second {}
  foreach flop $order {
    lappend with_second $flop
    if {[dict exists $second_stage_of [$flop getName]]} {
      lappend with_second [dict get $second_stage_of [$flop getName]]
    }
  }
  set with_second
}]

# Stitching
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out comes tied low from synthesis
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  flow_metric chain_${chain}_length [llength $order]
  incr chain
}
flow_metric synchronizer_first_stages [llength $first_stages]
