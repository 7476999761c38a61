# Scan chains again on the built tree, with neighbours on one clock leaf

source flow/scan_common.tcl

set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

# Manhattan length of the shift links, each from the flop or port that drives it
proc shift_wire_um {flops} {
  set block [ord::get_db_block]
  set links [lmap flop $flops {list [$flop findITerm SI] [$flop getLocation]}]
  for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set box [$port getBBox]
    lappend links [list $port [list [$box xMin] [$box yMin]]]
  }
  set total 0
  foreach link $links {
    lassign $link sink location
    lassign [chain_source $sink] kind source
    if {$kind eq "port"} {
      set box [[$block findBTerm $source] getBBox]
      set from [list [$box xMin] [$box yMin]]
    } elseif {$kind eq "cell"} {
      set from [$source getLocation]
    } else {
      error "a shift link to [$sink getName] has no driver"
    }
    incr total [expr {abs([lindex $from 0] - [lindex $location 0]) + abs([lindex $from 1] - [lindex $location 1])}]
  }
  return [format %.1f [expr {$total / 1000.0}]]
}
set wire_before [shift_wire_um $scan_flops]

# Chain ends
# The port buffers stay, and the chains start at scan_in's buffer and end at scan_out's.
set heads {}
set tails {}
set port_buffers {}
for {set chain 0} {$chain < 9} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$head getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    lappend port_buffers $buffer
    set head [[$buffer findITerm Y] getNet]
  }
  lappend heads $head

  set tail [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$tail getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      lappend port_buffers $buffer
      set tail [$buffer findITerm A]
    }
  }
  lappend tails $tail
}

# Old links off
# Buffers that placement put on the old links have nothing left to drive, and go with their nets.
set idle_nets {}
foreach pin [concat [lmap flop $scan_flops {$flop findITerm SI}] $tails] {
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend idle_nets $net
  $pin disconnect
}
set idle_nets [lsort -unique $idle_nets]
set visited {}
set removed 0
while {[llength $idle_nets]} {
  set idle_nets [lassign $idle_nets net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "" || $driver in $port_buffers} continue
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend idle_nets $input
  incr removed
}
flow_metric scan_link_buffers_removed $removed

# Synchronizers
# As at global placement: a first stage takes a reset pin or a flop of the other clock and feeds one flop
# of its own clock through D only. The SI pins are off now, so the chain does not count as a load.
set domains {}
foreach flop $scan_flops {
  dict set domains [$flop getName] [clock_domain $flop]
}
set second_stage_of {}
foreach flop $scan_flops {
  lassign [chain_source [$flop findITerm D]] kind source
  set crossing [expr {($kind eq "port" && $source in {core_rst_n cfg_rst_n})
    || ($kind eq "cell" && [regexp {^SDFH} [[$source getMaster] getName]]
        && [dict get $domains [$source getName]] ne [dict get $domains [$flop getName]])}]
  if {!$crossing} continue
  set loads [sole_flop_load [[$flop findITerm QN] getNet]]
  lassign [lindex $loads 0] load pin
  if {[llength $loads] == 1 && $pin eq "D" && [regexp {^SDFH} [[$load getMaster] getName]]} {
    dict set second_stage_of [$flop getName] $load
  }
}
set second_stages [dict values $second_stage_of]
flow_metric synchronizer_first_stages [dict size $second_stage_of]

# Clock tree above the leaves
# Each leaf net is followed up through buffers, inverters and gates to its clock port. Every net on the way
# keeps its child nets and the flops below it.
set children {}
set flops_below {}
set leaf_flops {}
foreach flop $scan_flops {
  if {$flop in $second_stages} continue
  dict lappend leaf_flops [[$flop findITerm CLK] getNet] $flop
}
dict for {leaf flops} $leaf_flops {
  set net $leaf
  set path [list $net]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$leaf getName] has no path to a clock port" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
    set path [linsert $path 0 $net]
  }
  foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
    if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
      dict lappend children $parent $child
    }
  }
  foreach net $path {
    dict lappend flops_below $net {*}$flops
  }
}

proc centre {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

set centres {}
dict for {net flops} $flops_below {
  dict set centres $net [centre $flops]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A leaf's flops from where the chain stands: nearest first, then 2-opt moves while one shortens the run
proc leaf_run {flops} {
  global position
  set run {}
  set from $position
  while {[llength $flops]} {
    set best ""
    foreach flop $flops {
      set cost [distance $from [$flop getLocation]]
      if {$best eq "" || $cost < $best_cost} {
        set best $flop
        set best_cost $cost
      }
    }
    lappend run $best
    set flops [lsearch -all -inline -exact -not $flops $best]
    set from [$best getLocation]
  }

  set points [lmap flop $run {$flop getLocation}]
  set last [expr {[llength $run] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $last} {incr first} {
      set before [expr {$first ? [lindex $points [expr {$first - 1}]] : $position}]
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        set gain [expr {[distance $before [lindex $points $first]] - [distance $before [lindex $points $end]]}]
        if {$end < $last} {
          set after [lindex $points [expr {$end + 1}]]
          set gain [expr {$gain + [distance [lindex $points $end] $after] - [distance [lindex $points $first] $after]}]
        }
        if {$gain > 0} {
          set run [lreplace $run $first $end {*}[lreverse [lrange $run $first $end]]]
          set points [lreplace $points $first $end {*}[lreverse [lrange $points $first $end]]]
          set improved 1
        }
      }
    }
  }
  return $run
}

# Order below a clock net
# The branches and the net's own flops are taken nearest first from where the chain stands.
proc tree_order {net} {
  global children centres leaf_flops position
  set branches {}
  if {[dict exists $children $net]} { set branches [dict get $children $net] }
  if {[dict exists $leaf_flops $net]} { lappend branches own }
  set order {}
  while {[llength $branches]} {
    set best ""
    foreach branch $branches {
      if {$branch eq "own"} {
        set cost [distance $position [centre [dict get $leaf_flops $net]]]
      } else {
        set cost [distance $position [dict get $centres $branch]]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $branch
        set best_cost $cost
      }
    }
    set branches [lsearch -all -inline -exact -not $branches $best]
    if {$best eq "own"} {
      set run [leaf_run [dict get $leaf_flops $net]]
      lappend order {*}$run
      set position [[lindex $run end] getLocation]
    } else {
      lappend order {*}[tree_order $best]
    }
  }
  return $order
}

# Chains
# Eight core_clk chains cut from one walk of its tree and one cfg_clk chain. Each length is the mean rounded
# up or down, and a cut moves by one where it would leave a synchronizer's first stage at a chain end.
set chains {}
foreach clock {core_clk cfg_clk} count {8 1} first_port {0 8} {
  set root [[$block findBTerm $clock] getNet]
  set box [[$block findBTerm "scan_in\[$first_port\]"] getBBox]
  set position [list [$box xMin] [$box yMin]]
  set walk {}
  foreach flop [tree_order $root] {
    lappend walk $flop
    if {[dict exists $second_stage_of [$flop getName]]} {
      lappend walk [dict get $second_stage_of [$flop getName]]
    }
  }
  foreach flop $walk {
    if {[dict get $domains [$flop getName]] ne $clock} { error "[$flop getName] is not on $clock" }
  }
  set short [expr {[llength $walk] / $count}]
  set long_left [expr {[llength $walk] % $count}]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set lengths [expr {$long_left == $count - $chain ? [list [expr {$short + 1}]]
                       : $long_left ? [list [expr {$short + 1}] $short] : [list $short]}]
    if {$chain == $count - 1} { set lengths [list [expr {[llength $walk] - $start}]] }
    set length ""
    foreach candidate $lengths {
      if {![dict exists $second_stage_of [[lindex $walk [expr {$start + $candidate - 1}]] getName]]} {
        set length $candidate
        break
      }
    }
    if {$length eq ""} { error "chain $chain on $clock would end on a synchronizer's first stage" }
    if {$length > $short} { incr long_left -1 }
    lappend chains [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

set ordered [llength [concat {*}$chains]]
if {$ordered != [llength $scan_flops]} { error "$ordered of [llength $scan_flops] scan flops found below the clock ports" }

# Stitching
set leaf_changes 0
set chain 0
foreach order $chains {
  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
    set previous_leaf $leaf
  }
  [lindex $tails $chain] connect $previous
  flow_metric chain_${chain}_length [llength $order]
  incr chain
}
flow_metric scan_clock_leaves [dict size $leaf_flops]
flow_metric scan_leaf_changes $leaf_changes
flow_metric scan_shift_wire_before_um $wire_before
flow_metric scan_shift_wire_after_um [shift_wire_um $scan_flops]
