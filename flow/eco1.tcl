# Revision 2 as an ECO on release 1.1's signed-off database (the second ECO round's). The cells of
# eco/eco1/delta.sv, mapped on their own by flow/eco1_delta.tcl, go in by query and connection. Every start
# cell stays LOCKED where it is, and only the nets that the new cells touch lose their wires. Detailed routing,
# fill and the outputs follow in flow/eco1_route.sh and flow/eco1_route.tcl.
source flow/common.tcl
fconfigure stdout -buffering line
source flow/scan_common.tcl
source flow/clock_balance.tcl
read_stage eco2
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir build/flow/$::env(FLOW_STAGE)
set_dont_use $::env(FLOW_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source build/eco1/delta/cells.tcl

# Start cells
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
flow_metric start_cells [dict size $start_cells]

# Existing nets that the new logic reads
# A flop of the synthesized netlist is found by its register name, whatever its $_ suffix. Every flop is an
# SDFH with only QN, so the delta reads those nets and inverts where it needs to.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} { dict set flops $register $inst }
}
proc flop_net {register pin} {
  if {![dict exists $::flops $register]} { error "no flop $register" }
  set net [[[dict get $::flops $register] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$register/$pin has no net" }
  return $net
}
proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [[[$iterm getInst] findITerm Y] getNet] }
  }
  error "no buffer on $port"
}
set inputs [dict create \
  tx_valid_n [flop_net u_tx_egress.tx_tvalid QN] \
  tx_ready [port_buffer_net tx_tready] \
  request_n [flop_net u_reg_file.u_request_sync.q QN] \
  perform_active_n [flop_net u_reg_file.perform_active QN] \
  window_pending_n [flop_net u_reg_file.window_req QN] \
  read_misc_n [flop_net u_reg_file.read_misc QN] \
  read_target_n [flop_net u_reg_file.read_target QN] \
  read_status_n [flop_net u_reg_file.read_status QN] \
  command_write_n [flop_net u_reg_file.command_write QN] \
  reset [flop_net u_core_reset_sync.q QN] \
  scan_en [[$block findBTerm scan_en] getNet]]
set misc_page [$block findNet u_reg_file.misc_page]
if {$misc_page eq "NULL"} { error "no net u_reg_file.misc_page" }
dict set inputs misc_page $misc_page
for {set bit 0} {$bit < 4} {incr bit} {
  dict set inputs "command_word_n $bit" [flop_net "u_reg_file.command_word\\\[$bit\\\]" QN]
}
# The read data flops keep their cells: their old next value feeds the new leg, whose output takes their D pin.
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [dict get $flops "u_reg_file.core_rdata\\\[$bit\\\]"]
  dict set inputs "read_data $bit" [[$flop findITerm D] getNet]
  lappend read_flops $flop
}

# Clock tree nets
# The ungated core_clk nets of the tree, and their arrivals on the placement estimate
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_root {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc pin_distance {iterm x y} {
  lassign [center [$iterm getInst]] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}
set ungated_leaves {}
set ungated_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} continue
  if {[clock_root $net] ne {core_clk 0}} continue
  lappend ungated_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated_leaves $net
      break
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_register_arrival core_clk]
flow_metric mean_register_arrival_ps [format %.1f $mean]

# Port samples
# The port samples are port registers, so their leaf is the ungated one whose flops arrive nearest the mean,
# with 0.5 ps counted for each um from the transmit port, and the samples go among that leaf's flops. No
# ungated leaf lies within 40 um of the port, and the nearest one alone put them 98 ps after the mean at SS,
# with 99 ps of clock slew at TT, on the first full trial. The port's wire to them is short against the
# 551 ps that tx_tready leaves.
proc leaf_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    set total [expr {$total + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 1e9}]
}
lassign [center [dict get $flops u_tx_egress.tx_tvalid]] x0 y0
set ready_buffer [[lindex [lmap iterm [[dict get $inputs tx_ready] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
lassign [center $ready_buffer] x1 y1
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
set sample_leaf {}
foreach net $ungated_leaves {
  set distance [pin_distance [net_driver $net] $x $y]
  set score [expr {abs([leaf_arrival $net] - $mean) + 0.5 * $distance / 1000.0}]
  if {$sample_leaf eq "" || $score < [lindex $sample_leaf 1]} { set sample_leaf [list $net $score $distance] }
}
lassign $sample_leaf sample_net score distance
flow_metric sample_leaf [$sample_net getName]
flow_metric sample_leaf_offset_ps [format %.1f [expr {[leaf_arrival $sample_net] - $mean}]]
flow_metric sample_leaf_distance_um [format %.1f [expr {$distance / 1000.0}]]
set sx 0
set sy 0
set sinks 0
foreach iterm [$sample_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [center [$iterm getInst]] px py
  incr sx $px
  incr sy $py
  incr sinks
}
set sample_place [list [expr {$sx / $sinks}] [expr {$sy / $sinks}]]

# Fill
# Fill comes out ahead of incremental global routing, as in the release's ECO rounds, and every fill cell that
# no ECO cell covers goes back under its own name at the end.
set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
flow_metric fill_cells [llength $removed_fill]

# New cells and nets
global_route -start_incremental
set new_cells {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}
set delta_nets {}
set clock_pins {}
set tree_pins {}
foreach cell $delta_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "$name is in the start database" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin ref} $pins {
    lassign $ref kind port bit
    if {$kind eq "net"} {
      if {![dict exists $delta_nets $port]} { dict set delta_nets $port [new_net eco1_net_$port] }
      set net [dict get $delta_nets $port]
    } elseif {$port eq "read_data_eco"} {
      if {![dict exists $delta_nets "out $bit"]} { dict set delta_nets "out $bit" [new_net "eco1_read_data\\\[$bit\\\]"] }
      set net [dict get $delta_nets "out $bit"]
    } elseif {$port in {sample_clk gate_clk decode_clk}} {
      dict set clock_pins [$inst findITerm $pin] $port
      continue
    } elseif {$port in {scan_en reset}} {
      dict lappend tree_pins $port [$inst findITerm $pin]
      continue
    } elseif {$port in {command_word_n read_data}} {
      set net [dict get $inputs "$port $bit"]
    } else {
      set net [dict get $inputs $port]
    }
    [$inst findITerm $pin] connect $net
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set pin [[lindex $read_flops $bit] findITerm D]
  $pin disconnect
  $pin connect [dict get $delta_nets "out $bit"]
}
flow_metric cells_from_delta [llength $new_cells]

# Placement
# Each new cell goes to the mean of the pins on its nets, start cells' pins fixed, over twenty rounds. The
# port samples and the gate that reads both stay beside the transmit valid flop and the tx_tready port buffer,
# so the only long wire is the stall line to the count's clock gate. The count, its clock gate and the new
# read leg settle among the read data flops and the register file's decode flops that they feed and read.
# Scan enable and reset, with hundreds of pins, pull on nothing.
set skip_nets [list [dict get $inputs scan_en] [dict get $inputs reset]]
set samples [lmap name {u_reg_file.u_tx_stalls.valid_sample$_DFF_P_ u_reg_file.u_tx_stalls.ready_sample$_DFF_P_} {
  $block findInst $name
}]
set sample_nets [lmap flop $samples { [$flop findITerm QN] getNet }]
set sample_group $samples
foreach inst $new_cells {
  set reads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend reads [$iterm getNet] }
  }
  if {[llength $reads] && [llength [lmap net $reads { expr {$net in $sample_nets ? [continue] : $net} }]] == 0} {
    lappend sample_group $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [dict get $inputs tx_valid_n]} { lappend sample_group $inst }
  }
}
set sample_group [lsort -unique $sample_group]
flow_metric sample_group_cells [llength $sample_group]

set position {}
foreach inst $new_cells { dict set position $inst {} }
foreach inst $sample_group { dict set position $inst $sample_place }
set movable [lmap inst $new_cells { expr {$inst in $sample_group ? [continue] : $inst} }]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    set sx 0.0
    set sy 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net in $skip_nets || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && $net in $sample_nets} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $position $peer]} {
          set place [dict get $position $peer]
          if {$place eq ""} continue
        } else {
          set place [center $peer]
        }
        set sx [expr {$sx + [lindex $place 0]}]
        set sy [expr {$sy + [lindex $place 1]}]
        incr weight
      }
    }
    if {$weight} { dict set position $inst [list [expr {round($sx / $weight)}] [expr {round($sy / $weight)}]] }
  }
}

set core [$block getCoreArea]
dict for {inst place} $position {
  if {$place eq ""} { error "[$inst getName] has no place" }
  lassign $place x y
  $inst setLocation [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}] \
    [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

proc restore_fill {} {
  set bins {}
  foreach inst $::eco_cells {
    set box [$inst getBBox]
    for {set bin [expr {[$box xMin] / 5000}]} {$bin <= [$box xMax] / 5000} {incr bin} {
      dict lappend bins "$bin [$box yMin]" [list [$box xMin] [$box xMax]]
    }
  }
  set taken {}
  foreach entry $::removed_fill {
    lassign $entry name master location orient status
    lassign $location x y
    set width [[$::db findMaster $master] getWidth]
    set covered 0
    for {set bin [expr {$x / 5000}]} {$bin <= ($x + $width) / 5000} {incr bin} {
      if {![dict exists $bins "$bin $y"]} continue
      foreach span [dict get $bins "$bin $y"] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set covered 1 }
      }
    }
    if {$covered} {
      lappend taken $name
      continue
    }
    set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $taken
}
set displacement 0
dict for {inst place} $position {
  lassign [center $inst] x y
  set displacement [expr {max($displacement, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
flow_metric max_displacement_um [format %.2f [expr {$displacement / 1000.0}]]

# Clocks
# The port samples hang on the leaf chosen for them above, and the write select on the nearest leaf behind the
# decode gate, beside the other selects. The count's clock gate drives a clock buffer, as the
# other counters' gates do, and hangs on the nearest ungated tree net whose arrival brings the count a little
# after the mean register arrival. The ungated leaves arrive about 35 ps after the mean, so a
# gate and buffer there would put the count about 90 ps late, and the gate level's nets (about 160 ps) lie
# ahead of the long delay chains that the other gates have behind them.
proc nearest_net {nets inst} {
  lassign [center $inst] x y
  set best NULL
  foreach net $nets {
    set distance [pin_distance [net_driver $net] $x $y]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
proc nearest_nets {nets inst count} {
  lassign [center $inst] x y
  set ranked [lsort -real -index 1 [lmap net $nets { list $net [pin_distance [net_driver $net] $x $y] }]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]
}
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr sinks }
    if {[regexp {^(BUF|HB)} $master]} { lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]] }
  }
  if {$sinks} { lappend leaves $net }
  return $leaves
}
set decode_leaves [tree_leaves [[[$block findInst u_reg_file.u_decode_gate.u_icg] findITerm GCLK] getNet]]
set gate [$block findInst u_reg_file.u_tx_stalls.u_gate.u_icg]
set count_clock [[$gate findITerm GCLK] getNet]
dict for {iterm port} $clock_pins {
  set inst [$iterm getInst]
  switch $port {
    sample_clk { $iterm connect $sample_net }
    decode_clk { $iterm connect [nearest_net $decode_leaves $inst] }
    gate_clk { set gate_pin $iterm }
  }
}
set count_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] eco1_count_clkbuf]
lassign [center $gate] x y
$count_buffer setLocation $x $y
$count_buffer setPlacementStatus PLACED
lappend new_cells $count_buffer
set count_leaf [new_net eco1_count_clk]
$count_leaf setSigType CLOCK
foreach iterm [$count_clock getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $count_leaf
  }
}
[$count_buffer findITerm A] connect $count_clock
[$count_buffer findITerm Y] connect $count_leaf
# The gate hangs on a trunk net of the ungated tree through a buffer of its own beside the net's driver, so
# the trunk gains one pin and no wire: on the last trial the gate's 48 um of wire on a BUFx2 trunk made every
# register below it later, and hold from the context table into rx_tready fell from +19.1 ps to -8.2 ps at SS.
set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco1_gate_tap]
lappend new_cells $tap
set tap_net [new_net eco1_gate_tap_clk]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
$gate_pin connect $tap_net
set gate_pin [$tap findITerm A]
proc place_tap {net} {
  lassign [center [[net_driver $net] getInst]] x y
  $::tap setLocation $x $y
  $::tap setPlacementStatus PLACED
}
set count_pins [lmap iterm [$count_leaf getITerms] {
  expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/CLK"] : [continue]}
}]
proc count_offset {} {
  estimate_parasitics -placement
  set total 0.0
  set slew 0.0
  foreach pin $::count_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$total / [llength $::count_pins] - $::mean}] $slew]
}

# The gate and buffer's own delay comes from a trial on the port samples' leaf, which the ECO joins anyway. The
# nearest net that it would put 5 to 25 ps after the mean then takes the gate. The count feeds the read data
# flops, whose gated clock comes late, and at the mean it took a delay cell on each of their 32 data inputs to
# keep hold. 15 ps later it needs fewer, and it stays within release 1.1's spread of the flops (28 ps before
# the mean to 38 ps after it at SS). Any other net tried would lose its wire in incremental global routing, as
# a leaf did in the first trials, so no other is tried. The prediction misses by more on a farther net: a
# window of 14 to 26 ps took a net 107 um away on one trial, which came out 77 ps after the mean, and the
# corrected choice 39 ps before it.
set count_target 15.0
set count_window 10.0
proc driver_arrival {net} {
  set driver [net_driver $net]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}
set sample_leaf [[[lindex $samples 0] findITerm CLK] getNet]
place_tap $sample_leaf
$gate_pin connect $sample_leaf
lassign [count_offset] offset slew
set own_delay [expr {$offset + $mean - [driver_arrival $sample_leaf]}]
flow_metric count_gate_delay_ps [format %.1f $own_delay]
set candidates {}
lassign [center $gate] x y
foreach net $ungated_nets {
  set predicted [expr {[driver_arrival $net] + $own_delay - $mean}]
  if {abs($predicted - $::count_target) > $::count_window} continue
  lappend candidates [list $net [pin_distance [net_driver $net] $x $y] $predicted]
}
if {![llength $candidates]} { error "no ungated clock net brings the count near the mean" }
lassign [lindex [lsort -real -index 1 $candidates] 0] net distance predicted
place_tap $net
$gate_pin disconnect
$gate_pin connect $net
lassign [count_offset] offset slew
puts [format "count clock on %s, %.1f um away: %.1f ps from the mean (%.1f predicted), slew %.1f ps" [$net getName] \
  [expr {$distance / 1000.0}] $offset $predicted $slew]
# The trial leaf's short wire makes the prediction early for a net farther off (20 ps at 40 um on one trial).
# Once, the error seen corrects every prediction, and the nearest net then within the window takes the gate.
if {abs($offset - $::count_target) > $::count_window} {
  set error [expr {$offset - $predicted}]
  set corrected {}
  foreach net $ungated_nets {
    set predicted [expr {[driver_arrival $net] + $own_delay + $error - $mean}]
    if {abs($predicted - $::count_target) > $::count_window} continue
    lappend corrected [list $net [pin_distance [net_driver $net] $x $y] $predicted]
  }
  if {[llength $corrected]} {
    lassign [lindex [lsort -real -index 1 $corrected] 0] net distance predicted
    place_tap $net
    $gate_pin disconnect
    $gate_pin connect $net
    lassign [count_offset] offset slew
    puts [format "count clock on %s, %.1f um away: %.1f ps from the mean (%.1f predicted), slew %.1f ps" \
      [$net getName] [expr {$distance / 1000.0}] $offset $predicted $slew]
  }
}
flow_metric count_clock_net [$net getName]
flow_metric count_clock_slew_ps [format %.1f $slew]
flow_metric count_clock_offset_ps [format %.1f $offset]

# Scan enable and reset
# Each new pin on these buffered nets takes the nearest net of their buffer trees. The pins are left open until
# now, so that no net of the trees is touched but the ones they join.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet]] }
  }
  return $nets
}
foreach key {scan_en reset} {
  set tree [buffer_tree [dict get $inputs $key]]
  set driven [lmap net $tree { expr {[net_driver $net] eq "NULL" ? [continue] : $net} }]
  foreach iterm [dict get $tree_pins $key] {
    $iterm connect [nearest_net $driven [$iterm getInst]]
  }
}

# Scan chains
# The new flops are dealt out to the core_clk chains so that every core chain ends within one flop of the
# others: nearest pairs of flop and chain flop first, while a chain still has room.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}
# A synchronizer's first stage feeds its second stage's D and is followed by it in the chain; a new flop between
# them would split the pair, so no flop whose QN reaches its chain successor's D, directly or through a buffer
# or inverter, takes one after it.
proc feeds_successor {member} {
  set qn [[$member findITerm QN] getNet]
  set successor [[next_flop $qn] getInst]
  set d [[$successor findITerm D] getNet]
  if {$d eq $qn} { return 1 }
  set driver [net_driver $d]
  if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
  return [expr {[[[$driver getInst] findITerm A] getNet] eq $qn}]
}
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set members {}
  set si [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$si ne "NULL"} {
    set flop [$si getInst]
    if {[dict exists $members $flop]} { error "scan chain $chain loops at [$flop getName]" }
    dict set members $flop 1
    set si [next_flop [[$flop findITerm QN] getNet]]
  }
  dict set chains $chain [dict keys $members]
}
set scan_flops [lmap inst $new_cells { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set core_chains {}
set total [llength $scan_flops]
dict for {chain members} $chains {
  if {[clock_domain [lindex $members 0]] ne "core_clk"} continue
  dict set core_chains $chain [llength $members]
  incr total [llength $members]
  puts "scan chain $chain: [llength $members] flops"
}
set base [expr {$total / [dict size $core_chains]}]
set extra [expr {$total % [dict size $core_chains]}]
set room {}
foreach {chain length} [lsort -stride 2 -index 1 -integer -decreasing $core_chains] {
  set goal [expr {$base + ($extra > 0 ? 1 : 0)}]
  incr extra -1
  if {$goal < $length} { error "scan chain $chain already holds $length flops, over $goal" }
  dict set room $chain [expr {$goal - $length}]
}
set pairs {}
foreach flop $scan_flops {
  lassign [center $flop] x y
  dict for {chain length} $core_chains {
    set best {}
    foreach member [dict get $chains $chain] {
      if {[next_flop [[$member findITerm QN] getNet]] eq "NULL" || [feeds_successor $member]} continue
      lassign [center $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $member $distance] }
    }
    lappend pairs [list $flop $chain {*}$best]
  }
}
set placed {}
set assigned {}
foreach pair [lsort -integer -index 3 $pairs] {
  lassign $pair flop chain member distance
  if {[dict exists $placed $flop] || [dict get $room $chain] == 0} continue
  dict set placed $flop 1
  dict incr room $chain -1
  dict lappend assigned [list $chain [[$flop findITerm CLK] getNet]] $flop
}
# The flops that one chain takes from one clock net go in as one run, after the chain flop nearest any of them
# and then each after the nearest one left, so that only the run's two ends meet another clock's skew: on the
# last trial each flop had a start flop on both sides, and the scan inputs took 37 of the 61 hold buffers.
dict for {key run} $assigned {
  lassign $key chain clock
  set best {}
  foreach flop $run {
    lassign [center $flop] x y
    foreach member [dict get $chains $chain] {
      if {[next_flop [[$member findITerm QN] getNet]] eq "NULL" || [feeds_successor $member]} continue
      lassign [center $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $member $flop $distance] }
    }
  }
  lassign $best member first distance
  set order [list $first]
  set left [lsearch -all -inline -not -exact $run $first]
  while {[llength $left]} {
    lassign [center [lindex $order end]] x y
    set next {}
    foreach flop $left {
      lassign [center $flop] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$next eq "" || $d < [lindex $next 1]} { set next [list $flop $d] }
    }
    lappend order [lindex $next 0]
    set left [lsearch -all -inline -not -exact $left [lindex $next 0]]
  }
  # each new flop takes the old link's net in turn, and the last one drives the chain flop's scan input
  set successor [next_flop [[$member findITerm QN] getNet]]
  set link [$successor getNet]
  $successor disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $successor connect $link
  puts [format "scan: %d flops of %s into chain %d after %s (%.1f um): %s" [llength $order] [$clock getName] $chain \
    [$member getName] [expr {$distance / 1000.0}] [lmap flop $order { $flop getName }]]
  dict set chains $chain [concat [dict get $chains $chain] $order]
}
if {[dict size $placed] != [llength $scan_flops]} { error "[dict size $placed] of [llength $scan_flops] new flops stitched" }

# tx_tready's existing paths
# The ready sample's wire runs far from the port, to the flops of its leaf, so it starts at a buffer of its own
# beside the port buffer and the port net keeps its load. Without it the transmit data registers that
# tx_tready steers lost 13 ps of setup at SS, to -13.4 ps, on the last trial.
lassign [center $ready_buffer] x y
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[[lindex $samples 1] getName]/D"] \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco1_ready_buffer -net_name eco1_ready

# Repair
# Start cells and their nets are dont_touch, so repair works only on the new cells and the nets they drive.
# Start nets are dont_touch, so repair works only on the new nets. The start cells themselves cannot be: repair
# buffers a new net before its loads, among them start flops' scan inputs, and refuses to on a dont_touch cell
# (RSZ-3006). The check below holds every start cell to its master instead.
proc start_dont_touch {cells nets} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $cells }
  }
  set new {}
  foreach net $::new_nets { dict set new $net 1 }
  foreach net [$::block getNets] {
    if {![dict exists $new $net]} { $net setDoNotTouch $nets }
  }
}
start_dont_touch 0 1
estimate_parasitics -placement
# The placement estimate reads the routed slew low: a 28-load net of the count's clear came out 332 ps at SS
# against the 320 ps limit on the last trial, so repair keeps 30% of the slew limit in hand.
repair_design -slew_margin 30 -cap_margin 20
start_dont_touch 0 0

# Hold
# repair_timing takes up every endpoint that the placement estimate shows short, start paths too, and stops at
# their dont_touch nets (ODB-0372). So the ECO's own endpoints are mended here: the new flops' data and scan
# inputs, whose scan inputs hang on start nets, and the start flops' inputs on ECO nets. Each one under 15 ps
# of hold gets delay cells ahead of it, sized to what is missing, up to eight.
set eco_nets {}
foreach net $new_nets { dict set eco_nets [$net getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { dict set eco_nets [$net getName] 1 }
  }
}
set hold_pins {}
foreach inst $scan_flops {
  lappend hold_pins "[$inst getName]/D" "[$inst getName]/SI"
}
foreach name [dict keys $eco_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend hold_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set hold_pins [lsort -unique $hold_pins]
set hold_cells 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= 15.0} continue
    puts [format "hold at %s, round %d: %.1f ps" $name $round $slack]
    incr short
    incr hold_cells
    lassign [center [[$block findITerm $name] getInst]] x y
    set cell [expr {$slack < -30.0 ? "HB4xp67_ASAP7_75t_R" : ($slack < 0.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}]] -buffer_name eco1_hold_$hold_cells -net_name eco1_hold_net_$hold_cells
  }
  if {!$short} break
}
estimate_parasitics -placement
set worst_hold [tcl::mathfunc::min {*}[lmap name $hold_pins { get_property [get_pins $name] slack_min }]]
flow_metric eco_hold_slack_ps [format %.1f $worst_hold]
flow_metric hold_cells $hold_cells

set repair_cells {}
set serial 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells} {
    lappend repair_cells $inst
    if {![string match eco1_* [$inst getName]]} { $inst rename eco1_repair_[incr serial] }
  }
}
flow_metric repair_cells [llength $repair_cells]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    error "start cell $name was resized"
  }
}

set eco_cells [concat $new_cells $repair_cells]
foreach inst $locked { $inst setPlacementStatus LOCKED }
foreach inst $new_cells { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set file [open $stage_dir/new_cells.txt w]
puts $file [join [lsort [lmap inst $eco_cells { $inst getName }]] \n]
close $file
flow_metric eco_cells [llength $eco_cells]
check_placement -verbose

# Timing of the new paths on the placement estimate
estimate_parasitics -placement
set eco_pins {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend eco_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set path [lindex [find_timing_paths -through $eco_pins -path_delay max -group_path_count 1] 0]
flow_metric eco_paths_setup_slack_ps [format %.1f [get_property $path slack]]
report_checks -path_delay max -through $eco_pins -format full_clock_expanded -digits 1
report_worst_slack -max
report_worst_slack -min

# Nets that lose their wires
# Every net on an ECO cell, and every other net with a wire or via on M1 or M2 inside an ECO cell's outline. The
# cells' pins and blockages are on M1 and are reached from M2, and the router holds every other net as it is
# (flow/eco1_route.tcl), so those wires are the ones that the new cells displace: a first trial that took up
# only the M1 ones ended with 23 M2 shorts at the new cells' pins that the router could not clear.
set marked {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
  }
}
set boxes {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_any {x y {x2 ""} {y2 ""}} {
  if {$x2 eq ""} {
    set x2 $x
    set y2 $y
  }
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {max($x, $x2) >= $x0 && min($x, $x2) <= $x1 && max($y, $y2) >= $y0 && min($y, $y2) <= $y1} { return 1 }
  }
  return 0
}
proc displaced {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$layer in {M1 M2}} {
        if {[inside_any $x $y]} { return 1 }
        if {$last ne "" && [inside_any $x $y {*}$last]} { return 1 }
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via_layer [[$decoder getLayer] getName]
      if {$last ne "" && ($layer in {M1 M2} || $via_layer in {M1 M2}) && [inside_any {*}$last]} { return 1 }
      set layer $via_layer
    }
  }
  return 0
}
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]] || $inst in $eco_cells} continue
  set box [$inst getBBox]
  foreach window $boxes {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 - 3000 || [$box xMin] > $x1 + 3000 || [$box yMax] < $y0 - 300 || [$box yMin] > $y1 + 300} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set candidates [$net getName] 1 }
    }
    break
  }
}
set displaced_nets 0
foreach name [dict keys $candidates] {
  if {[dict exists $marked $name]} continue
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || ![displaced $net]} continue
  dict set marked $name 1
  incr displaced_nets
}
flow_metric eco_nets [expr {[dict size $marked] - $displaced_nets}]
flow_metric displaced_nets $displaced_nets
# Nets left without a wire by the edits are routed again too, as in the release's ECO rounds
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
set unwired 0
foreach name [unwired_nets] {
  if {[dict exists $marked $name]} continue
  puts "net $name has no wire"
  dict set marked $name 1
  incr unwired
}
flow_metric unwired_nets $unwired
foreach name [dict keys $marked] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
set late 0
foreach name [unwired_nets] {
  if {[dict exists $marked $name]} continue
  puts "net $name has no wire after global routing"
  dict set marked $name 1
  incr late
}
flow_metric unwired_nets_after_global_route $late
flow_metric rerouted_nets [dict size $marked]
set taken_fill [restore_fill]
flow_metric fill_removed [llength $taken_fill]
set file [open $stage_dir/removed_fill.txt w]
puts $file [join [lsort $taken_fill] \n]
close $file
write_db $stage_dir/global_route.odb
set file [open $stage_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $marked]] \n]
close $file

# The full DEF, the ECO nets' guides and the routing layers' widths for flow/eco1_route.tcl
write_def $stage_dir/full.def
write_guides $stage_dir/eco1.guide
set file [open $stage_dir/layer_widths.txt w]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { puts $file "[$layer getName] [$layer getWidth]" }
}
close $file
