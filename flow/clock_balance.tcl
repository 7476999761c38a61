# Latency balancing of the clock trees on measured arrivals

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Clock arrival at a pin, late and slow
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Parasitics after each round of balancing: the placement estimate in the tree stage; the routing stage
# redefines it to route the changed nets again and estimate on the global routes
proc balance_parasitics {} {
  estimate_parasitics -placement
}

# Children of a clock net: the gates and register buffers that hang in its ungated tree, and the flops
# that hang there directly. Returns {gates buffers flops}; each entry an instance.
proc net_children {net} {
  set gates {}
  set regs {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[is_flop $inst]} {
      lappend flops $inst
    } elseif {[is_tree_buffer $inst]} {
      if {[string match clkbuf_regs_* [$inst getName]]} {
        lappend regs $inst
      } else {
        lassign [net_children [[$inst findITerm Y] getNet]] g r f
        lappend gates {*}$g
        lappend regs {*}$r
        lappend flops {*}$f
      }
    }
  }
  return [list $gates $regs $flops]
}

# Flops below a net, through buffers and gates
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[is_gate $inst]} {
      lappend found {*}[flops_below [[$inst findITerm GCLK] getNet]]
    } elseif {[is_tree_buffer $inst] && ![string match clkload* [$inst getName]]} {
      lappend found {*}[flops_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc mean_arrival {flops} {
  set total 0.0
  foreach flop $flops { set total [expr {$total + [arrival [$flop getName]/CLK]}] }
  return [expr {$total / [llength $flops]}]
}

# A chain of delay cells fed from a net, taking over some of its loads
set delay_index 0
proc insert_delay {net loads x y count master} {
  global delay_index
  set block [ord::get_db_block]
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master clkdelay_$delay_index]
    set out [odb::dbNet_create $block clkdelay_net_$delay_index]
    incr delay_index
    $out setSigType CLOCK
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $out
    set feed $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
}

# Delay ahead of a child: behind a gate's output, or ahead of a register buffer's input
proc delay_child {child count master} {
  lassign [$child getLocation] x y
  if {[is_gate $child]} {
    set net [[$child findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  } else {
    set net [[$child findITerm A] getNet]
    set loads [list [$child findITerm A]]
  }
  insert_delay $net $loads $x $y $count $master
}

# Delay cells of a child's chain: behind a gate's output, or ahead of a register buffer's input
proc delay_chain {child} {
  set cells {}
  if {[is_gate $child]} {
    set net [[$child findITerm GCLK] getNet]
    while 1 {
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] != 1 || ![string match clkdelay_* [[[lindex $loads 0] getInst] getName]]} break
      set cell [[lindex $loads 0] getInst]
      lappend cells $cell
      set net [[$cell findITerm Y] getNet]
    }
  } else {
    set net [[$child findITerm A] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  return $cells
}

# Take cells of a child's chain out while it runs late by over half a short cell: a long one while the
# lateness covers it, else a short one, else a long one (the next round adds short ones back). Units are
# the cells' nominal delays. Returns the number of cells taken out.
proc undelay_child {child error short_unit long_unit} {
  set removed 0
  while {$error < -$short_unit / 2} {
    set short {}
    set long {}
    foreach cell [delay_chain $child] {
      if {[string match BUF* [[$cell getMaster] getName]]} { lappend short $cell } else { lappend long $cell }
    }
    if {[llength $long] && $error <= -$long_unit + $short_unit / 2} {
      set cell [lindex $long 0]
      set error [expr {$error + $long_unit}]
    } elseif {[llength $short]} {
      set cell [lindex $short 0]
      set error [expr {$error + $short_unit}]
    } elseif {[llength $long]} {
      set cell [lindex $long 0]
      set error [expr {$error + $long_unit}]
    } else {
      break
    }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Delay of a child's own chain, late and slow
proc chain_delay {child} {
  set total 0.0
  foreach cell [delay_chain $child] {
    set total [expr {$total + [arrival [$cell getName]/Y] - [arrival [$cell getName]/A]}]
  }
  return $total
}

# Gates above a gate
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    if {[is_gate $driver]} { incr depth; set net [[$driver findITerm CLK] getNet] } else { set net [[$driver findITerm A] getNet] }
  }
  return $depth
}

proc child_output {child} {
  return [[$child findITerm [expr {[is_gate $child] ? "GCLK" : "Y"}]] getNet]
}

# Children of a net with their goals: the latest sibling's mean arrival without its own delay cells, that goal
# plus the transmit offset for the transmit data registers' gate, or for the register buffers at the root of
# core_clk, "header", which balance_tree takes as the mean of the other flops plus the header offset. While the goal was the latest sibling with its chain, each balancing only added cells: every
# core_clk flop of r17's tree stage had at least three delay cells on its clock path (207 ps on average), and
# the routing stage's balancing added 125 more. That latency is derated on both sides of every port path (5%
# each way, with no reconvergence credit from an input delay's reference pin). With the sibling's own chain
# left out, over-long chains come out again: on a trial on r17's placement the flop mean (late, slow corner)
# fell from 626.0 to 591.5 ps at the tree stage, and from 712.9 to 613.1 ps on the global routes.
# Returns a list of {child goal}.
proc net_goals {net depth} {
  lassign [net_children $net] gates regs flops
  set children [concat $gates $regs]
  if {[llength $children] + ([llength $flops] > 0) < 2} { return {} }
  set root_regs [expr {$depth < 0 && [$net getName] eq "core_clk"}]
  set peers {}
  set offsets {}
  foreach child $children {
    set below [flops_below [child_output $child]]
    if {![llength $below]} continue
    if {$root_regs && [string match clkbuf_regs_* [$child getName]]} {
      lappend offsets $child header
    } elseif {[$child getName] eq $::transmit_gate} {
      lappend offsets $child transmit
    } else {
      lappend peers [expr {[mean_arrival $below] - [chain_delay $child]}]
      lappend offsets $child target
    }
  }
  if {[llength $flops]} { lappend peers [mean_arrival $flops] }
  if {![llength $peers]} { return {} }
  set target [tcl::mathfunc::max {*}$peers]
  return [lmap {child kind} $offsets {
    list $child [expr {$kind eq "target" ? $target : $kind eq "transmit" ? $target + $::transmit_offset : $kind}]
  }]
}

# The header-check registers' goal: the mean of the other core_clk flops plus the offset
proc offset_goal {below offset} {
  set others [flops_below [[[ord::get_db_block] findBTerm core_clk] getNet]]
  set others [lmap flop $others { if {$flop in $below} continue; set flop }]
  return [expr {[mean_arrival $others] + $offset}]
}

# Bottom-up over the gate levels. The nets of one level are disjoint, so they are measured and corrected
# together: the first round puts in long cells for the bulk of each distance, later rounds add or take out
# short ones. Units are each cell's delay in a chain at the slow corner.
proc balance_tree {cell unit big_cell big_unit} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell]
  set big_cell [[ord::get_db] findMaster $big_cell]
  set levels {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} { dict lappend levels [gate_depth $inst] [child_output $inst] }
  }
  foreach port {core_clk cfg_clk} { dict lappend levels -1 [[$block findBTerm $port] getNet] }
  set added 0
  foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    set goals {}
    foreach net [dict get $levels $depth] { lappend goals {*}[net_goals $net $depth] }
    for {set round 0} {$round < 6} {incr round} {
      set worst 0.0
      set moves 0
      foreach entry $goals {
        lassign $entry child goal
        set below [flops_below [child_output $child]]
        if {$goal eq "header"} {
          set goal [offset_goal $below $::header_offset]
        }
        set error [expr {$goal - [mean_arrival $below]}]
        set worst [expr {max($worst, abs($error))}]
        set count [expr {int(round($error / $unit))}]
        set big [expr {$round == 0 ? int(floor(($error - $unit) / $big_unit)) : 0}]
        if {$big > 0} {
          delay_child $child $big $big_cell
          incr added $big
          incr moves $big
        } elseif {$count > 0} {
          delay_child $child $count $cell
          incr added $count
          incr moves $count
        } else {
          set gone [undelay_child $child $error $unit $big_unit]
          incr added -$gone
          incr moves $gone
        }
      }
      balance_parasitics
      puts [format "balance level %d round %d: %d children, worst %.1f ps off before, %d cells moved" \
        $depth $round [llength $goals] $worst $moves]
      if {!$moves} break
    }
  }
  return $added
}

# Move the first delay cell behind a gate ahead of its clock input. The gate then drives the next cell, as it
# drove this one, so the flops below keep their arrival while the gate is clocked later by the cell's delay.
# Returns 0 where the chain has a single cell left, which drives the loads.
proc move_delay_ahead {gate} {
  set chain [delay_chain $gate]
  if {[llength $chain] < 2} { return 0 }
  set cell [lindex $chain 0]
  set gated [[$gate findITerm GCLK] getNet]
  set delayed [[$cell findITerm Y] getNet]
  foreach iterm [$delayed getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $gated }
  }
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  [$cell findITerm A] disconnect
  [$cell findITerm A] connect $feed
  $clock_pin disconnect
  $clock_pin connect $delayed
  return 1
}

# Gates with a tight enable, in rounds: each round moves one delay cell ahead of every gate whose enable has
# under the margin of setup slack, then measures again. Returns the number of cells moved.
proc move_tight_enables {margin} {
  set moved 0
  for {set round 0} {$round < 8} {incr round} {
    set moves 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_gate $inst] || ![llength [flops_below [child_output $inst]]]} continue
      if {[get_property [get_pins [$inst getName]/ENA] slack_max] >= $margin} continue
      incr moves [move_delay_ahead $inst]
    }
    balance_parasitics
    puts [format "tight enables round %d: %d cells moved ahead" $round $moves]
    incr moved $moves
    if {!$moves} break
  }
  return $moved
}

# One step of delay towards a goal: long cells for the bulk in the first round, then short ones either way
proc macro_step {child error round} {
  set short_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set long_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set long [expr {$round == 0 ? int(floor(($error - 17.0) / 55.0)) : 0}]
  set count [expr {int(round($error / 17.0))}]
  if {$long > 0} {
    delay_child $child $long $long_master
    return $long
  } elseif {$count > 0} {
    delay_child $child $count $short_master
    return $count
  } elseif {$count < 0} {
    return [undelay_child $child $error 17.0 55.0]
  }
  return 0
}

# Macro arrival
# The nearest taps leave the macros about 200 ps ahead of the registers. Delay cells go ahead of each macro's
# buffer, so that its gates are clocked late with the macro and their enables keep their time. Long cells take
# the bulk of the distance, then short ones are added or taken out. The write ports' inputs (wdata_in,
# wd_in) have over 300 ps of setup slack and need about 50 ps of hold, so the write clocks and the undo RAMs'
# clocks come 40 ps before the register mean. The read clocks stay at the mean: the read address has about
# 40 ps of setup slack, and the 256-bit read path about 130. The chain ahead of each macro's buffer sets the
# write clock; the read gate's own delay cells, behind it, add the rest.
proc set_macro_arrival {} {
  global macro_buffers macro_gates target
  set target [mean_register_arrival core_clk]
  set write_goal [expr {$target - 40.0}]
  set read_goal $target
  for {set round 0} {$round < 4} {incr round} {
    set moves 0
    dict for {macro entry} $macro_buffers {
      set buffer [lindex $entry 0]
      set pins [lmap gate [dict get $macro_gates $macro] {
        if {[file tail [lindex $gate 1]] eq "rclk"} continue
        lindex $gate 1
      }]
      set error [expr {$write_goal - [tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}]
      incr moves [macro_step $buffer $error $round]
    }
    balance_parasitics
    if {!$moves} break
  }
  for {set round 0} {$round < 4} {incr round} {
    set moves 0
    dict for {macro gates} $macro_gates {
      foreach entry $gates {
        lassign $entry gate pin
        if {[file tail $pin] ne "rclk"} continue
        incr moves [macro_step $gate [expr {$read_goal - [arrival $pin]}] $round]
      }
    }
    balance_parasitics
    if {!$moves} break
  }
}

# The macro tables of the tree stage, read back from the netlist: each macro's buffer (clkbuf_macro_N) and
# its gates, each with the macro clock pin that it drives through its delay cells and pin buffer
proc macro_pin_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
    if {[is_tree_buffer $inst]} {
      set found [macro_pin_below [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
proc read_macro_tables {} {
  global macro_buffers macro_gates
  set macro_buffers {}
  set macro_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_macro_\d+$} [$inst getName]]} continue
    set gates {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![is_gate [$iterm getInst]]} continue
      set pin [macro_pin_below [[[$iterm getInst] findITerm GCLK] getNet]]
      if {$pin eq ""} { error "[[$iterm getInst] getName] drives no macro clock pin" }
      lappend gates [list [$iterm getInst] $pin]
    }
    if {![llength $gates]} { error "[$inst getName] drives no macro clock gate" }
    set macro [file dirname [lindex $gates 0 1]]
    dict set macro_gates $macro $gates
    dict set macro_buffers $macro [list $inst [lindex $gates 0 1]]
  }
  if {[dict size $macro_buffers] != 10} { error "[dict size $macro_buffers] macro clock buffers found, not 10" }
}
