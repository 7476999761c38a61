# Clock trees, the macros' clock pins on the register tree, then repair at both corners and detailed placement
source flow/common.tcl
read_stage place
read_sdc constraints/func.sdc
set_placement_parasitics
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use HB*xp67_ASAP7_75t_*
set block [ord::get_db_block]
set stage_dir build/flow/$::env(FLOW_STAGE)

# Clock gates
# A gate should stand among the sinks it drives: report its distance from their bounding box and centroid.
set gate_report [open $stage_dir/clock_gates.txt w]
puts $gate_report "outside  centroid  sinks  gate"
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [$inst getLocation] x y
  set outside [expr {hypot(max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]),
                           max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])) / 1000.0}]
  set centroid [expr {hypot($x - [tcl::mathop::+ {*}$xs] / [llength $xs], $y - [tcl::mathop::+ {*}$ys] / [llength $ys]) / 1000.0}]
  set farthest [expr {max($farthest, $outside)}]
  puts $gate_report [format "%7.1f %9.1f %6d  %s" $outside $centroid [llength $xs] [$inst getName]]
}
close $gate_report
flow_metric clock_gate_outside_sinks_um [format %.1f $farthest]

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from the registers. Each
# macro clock pin has a gate of its own beside the macro, whose clock input leaves the clock net for the
# build and is hung on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} { set gate [$other getInst] }
    }
    if {$gate eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own" }
    set clock_net [[$gate findITerm CLK] getNet]
    if {[$clock_net getName] ne "core_clk"} {
      error "[$gate getName] takes its clock from [$clock_net getName], not from core_clk"
    }
    set box [$iterm getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $gate setLocation [expr {[$box xMin] + $side * 3000}] [expr {[$box yMin]}]
    [$gate findITerm CLK] disconnect
    dict lappend macro_gates [$inst getName] [list $gate "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
detailed_placement

# Trees
# LVT buffers up to BUFx12, with clock wires estimated on M5 (set_placement_parasitics). The trees are
# routed on M5 and M6, whose resistance is about a third of the platform's default clock estimate.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers
# The tree builder leaves some leaf buffers at their H-tree branch point, up to 50 um from the registers they
# drive, and the routed leaf wire then slows the registers' clock edge past 60 ps. Each leaf buffer that stands
# over 10 um from the centroid of its registers moves there, with the tree's dummy loads on its net, so that
# the long wire runs ahead of the buffer instead.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[string match SDFH* [[$load getMaster] getName]]} {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    } else {
      set leaf 0
    }
  }
  if {!$leaf || ![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) <= 10000} continue
  foreach cell [concat $inst $dummies] {
    $cell setLocation $x $y
  }
  incr moved
}
flow_metric leaf_buffers_moved $moved
detailed_placement
estimate_parasitics -placement

source flow/clock_balance.tcl


# Nets of a clock's tree that no clock gate stops, with the driving pin of each
proc ungated_tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || [string match clkdelay_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend found [list [$output getNet] $inst]
    lappend found {*}[ungated_tree_nets [$output getNet]]
  }
  return $found
}

# Hanging the macros
# Each macro gets a BUFx12 beside the driver of the nearest net of the ungated core_clk tree, which drives the
# wire to the macro's gates. Delay cells ahead of it set its arrival after the balancing below. Taps chosen for
# their arrival left 100 um feeds on one leaf on run r13, and on run r14 chains beside the macros stretched two
# leaves to the macros, which made the gates on them up to 64 ps late after routing.
set candidates [ungated_tree_nets [[$block findBTerm core_clk] getNet]]

proc tap_distance {driver x y} {
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
}

set macro_buffers {}
set index 0
dict for {macro gates} $macro_gates {
  lassign [[lindex $gates 0 0] getLocation] x y
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate net driver
    set distance [tap_distance $driver $x $y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_driver $driver
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$index]
  lassign [$nearest_driver getLocation] tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clk_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] connect $macro_net
  }
  [$buffer findITerm A] connect $nearest
  dict set macro_buffers $macro [list $buffer [lindex $gates 0 1]]
  incr index
}

# Macro pin drivers
# Each gate drives its pin (25 fF) through a BUFx12: an ICGx1 alone would give several hundred ps of slew, and
# a BUFx4 3 um away gave 66 ps at SS on run r13, over the 60 ps limit.
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {macro gates} $macro_gates {
  foreach entry $gates {
    lassign $entry gate pin
    set pin_iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set driver [odb::dbInst_create $block $driver_master clkbuf_macro_pin_$index]
    set net [odb::dbNet_create $block clk_macro_pin_$index]
    $net setSigType CLOCK
    lassign [$gate getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
    $pin_iterm disconnect
    $pin_iterm connect $net
    [$driver findITerm Y] connect $net
    incr index
  }
}
estimate_parasitics -placement

# Latency balancing
# The builder pads the subtrees behind one gate with chains of BUFx12 on its own delay estimate, which
# overshot by up to 90 ps at the slow corner and took 0.46 mW at every load. Its chains come out, and each
# gate level is balanced bottom-up on the timer's arrivals, with delay cells behind each gate, where they
# only switch while it is open. Each level's goal is its latest child without that child's own delay cells,
# so a chain that an earlier round or balancing left too long comes out again (see flow/clock_balance.tcl).
# The ungated registers at the root, which take the header check, are set 30 ps after the rest. The transmit
# data registers' gate is set 30 ps after its sibling subtrees: those registers take the 256-bit read path
# from the macros, which had 21.9 ps of setup slack at SS on r17, where routing had left them 36.8 ps after
# the mean, and -14.0 ps on the global routes of a trial that balanced them to the mean.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
flow_metric builder_delay_buffers_removed $removed
estimate_parasitics -placement
set header_offset 30.0
set transmit_gate u_tx_egress.u_out_gate.u_icg
set transmit_offset 30.0
flow_metric clock_delay_cells [balance_tree BUFx2_ASAP7_75t_L 17.0 HB4xp67_ASAP7_75t_L 55.0]
detailed_placement
estimate_parasitics -placement

# Scan chains by clock leaf
# Shift paths between flops of one leaf need no hold buffer, and those across gates needed about 1,300.
source flow/scan_restitch.tcl

# Ungated registers
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [$inst getName]/CLK
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[ungated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set ungated [ungated_registers [[$block findBTerm core_clk] getNet]]

set_macro_arrival
detailed_placement
estimate_parasitics -placement

# Second balancing
# The macro chains load the taps and legalisation moves the delay cells, so the levels are measured and
# mended once more, and the macros follow the new mean.
flow_metric clock_delay_cells_mended [balance_tree BUFx2_ASAP7_75t_L 17.0 HB4xp67_ASAP7_75t_L 55.0]
set_macro_arrival
detailed_placement
estimate_parasitics -placement

# The tree as built
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Scan enable stays free here, so that the chains' shift paths get hold repair along with the functional ones
unset_case_analysis [get_ports scan_en]
set_placement_parasitics
estimate_parasitics -placement
report_clock_latency -clocks core_clk -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

set report [open $stage_dir/macro_clocks.txt w]
set mean [mean_register_arrival core_clk]
dict for {macro gates} $macro_gates {
  foreach entry $gates {
    set name [lindex $entry 1]
    puts $report [format "%7.1f ps from the register mean  %s" [expr {[arrival $name] - $mean}] $name]
  }
}
close $report
flow_metric core_clk_mean_arrival_slow_ps [format %.1f $mean]

write_db $stage_dir/tree.odb

# Repair
# Setup and hold at both corners, with 10 ps margins for routing and the flat sign-off views
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Header trim
# Whole cells leave the ungated registers up to 8.5 ps from their goal, and setup repair moves the others
# (it swapped three tree buffers near the root to SLVT on a trial, 14 ps on the flop mean). The ungated
# registers set the skew and the port skew, so after repair the cell next to their buffer becomes whichever
# buffer or delay cell brings them nearest their goal. Where none comes within 8.5 ps (10.8 ps late on a trial
# whose balancing took cells out of the other chains), a short cell of the chain goes, or one more comes in,
# and the choice is made again.
proc header_sweep {child below others} {
  set cell [lindex [delay_chain $child] 0]
  set best_error ""
  foreach name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    $cell swapMaster $master
    estimate_parasitics -placement
    set error [expr {[mean_arrival $others] + $::header_offset - [mean_arrival $below]}]
    if {$best_error eq "" || abs($error) < abs($best_error)} {
      set best_error $error
      set best $master
    }
  }
  $cell swapMaster $best
  estimate_parasitics -placement
  puts [format "header trim: %s is %s, %.1f ps from the goal" [$cell getName] [$best getName] $best_error]
  return $best_error
}
set core_net [[$block findBTerm core_clk] getNet]
foreach child [lindex [net_children $core_net] 1] {
  if {![llength [delay_chain $child]]} continue
  set below [flops_below [child_output $child]]
  set others [lmap flop [flops_below $core_net] { if {$flop in $below} continue; set flop }]
  for {set pass 0} {$pass < 4} {incr pass} {
    set error [header_sweep $child $below $others]
    set rest [lmap cell [lrange [delay_chain $child] 1 end] {
      if {![string match BUF* [[$cell getMaster] getName]]} continue
      set cell
    }]
    if {$error < -8.5 && [llength $rest]} {
      set cell [lindex $rest 0]
      set output [[$cell findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect [[$cell findITerm A] getNet] }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    } elseif {$error > 8.5} {
      delay_child $child 1 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    } else {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# Gates with a tight enable
# Delay cells behind a gate clock it early by their own delay, and its enable loses that time (the context
# queue gate's enable missed setup by 22.8 ps after repair on r13's placement). Where the enable is under the
# repair margin, delay cells move one by one from behind the gate to ahead of it. The flops keep their
# arrival, and the moved cells switch on every edge, so only as many move as the enable needs.
set moved_cells 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || ![llength [flops_below [child_output $inst]]]} continue
  set pin [get_pins [$inst getName]/ENA]
  set before [get_property $pin slack_max]
  if {$before >= 10.0} continue
  while {[get_property $pin slack_max] < 10.0 && [move_delay_ahead $inst]} {
    incr moved_cells
    estimate_parasitics -placement
  }
  puts [format "tight enable: %s from %.1f to %.1f ps" [$inst getName] $before [get_property $pin slack_max]]
}
flow_metric delay_cells_ahead_of_gates $moved_cells
detailed_placement
estimate_parasitics -placement
dict for {macro gates} $macro_gates {
  foreach entry $gates {
    puts [format "%s %.1f ps from the register mean" [lindex $entry 1] [expr {[arrival [lindex $entry 1]] - $target}]]
  }
}
global_connect

detailed_placement
check_placement -verbose
global_connect

# Port registers against the mean as sign-off takes it: midway between early and late latency at the slow
# corner, macros left out
estimate_parasitics -placement
set signoff_mean [mean_clock_arrival core_clk slow]
foreach pin $ungated {
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]]
  flow_metric [file dirname $pin]_after_mean_ps [format %.1f [expr {$arrival - $signoff_mean}]]
  puts [format "%s %.1f ps after the mean arrival of %.1f ps at the slow corner" [file dirname $pin] \
    [expr {$arrival - $signoff_mean}] $signoff_mean]
}
write_stage
