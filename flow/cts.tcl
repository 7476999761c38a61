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
# The tree builder would give the macros a tree of their own, clocked well apart from the registers.
# Their clock pins leave the clock net for the build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    dict lappend macro_clock_pins [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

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

# Nets of a clock's tree that no clock gate stops, with the driving pin of each
proc ungated_tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend found [list [$output getNet] $inst]
    lappend found {*}[ungated_tree_nets [$output getNet]]
  }
  return $found
}

# Ungated registers
# The tree builder delays the registers that no gate stops (rx_tready, the synchronizers) to match the
# latest gated ones, which puts these port registers about 60 ps after the mean arrival at the slow
# corner. Whole delay buffers come out of their chain until their mean is at most a stage after the mean.
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [$inst getName]/CLK
    } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[ungated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc chain_above {pin} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst [file dirname $pin]]
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {[string match delaybuf_* [$driver getName]] && $loads == 1} { lappend chain $driver }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set ungated [ungated_registers [[$block findBTerm core_clk] getNet]]
set ungated_mean 0.0
foreach pin $ungated { set ungated_mean [expr {$ungated_mean + [arrival $pin] / [llength $ungated]}] }
set excess [expr {$ungated_mean - [mean_register_arrival core_clk]}]
set chain [chain_above [lindex $ungated 0]]
if {[llength $chain] > 1} {
  set stage_delay [expr {([arrival [[lindex $chain 0] getName]/Y] - [arrival [[lindex $chain end] getName]/Y])
                         / ([llength $chain] - 1)}]
  set removed 0
  foreach buffer [lrange $chain 0 [expr {min([llength $chain], int($excess / $stage_delay)) - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  flow_metric ungated_delay_buffers_removed $removed
}
estimate_parasitics -placement
puts [format "ungated registers %.1f ps from the mean before, %.1f after" $excess \
  [expr {[tcl::mathop::+ {*}[lmap pin $ungated {arrival $pin}]] / [llength $ungated] - [mean_register_arrival core_clk]}]]

# Port registers of the header check
# rx_tready and drain_wait take the header check on the stream inputs, the deepest input paths of the block,
# and their input budget counts from the mean arrival. They need about 30 ps of useful skew in sign-off, which
# the ungated branch already gives them: on the frozen RTL they sit 9 ps after the mean here, 30 ps once the
# macros hang on the tree and repair has run, and routing added about 17 ps on run r06. A buffer of their
# own took them past 52 ps in sign-off, so they get none.

# Hanging the macros
# Each macro gets a BUFx12 beside its clock pins (25 fF each), fed from the ungated core_clk net at which
# the macro's arrival best meets the registers' mean arrival at the slow corner. The first choice takes
# the buffer and its wire as 40 ps. Later rounds move a macro to another tap when the arrival measured
# predicts a gain of over 5 ps there, counting the feed wire's own delay. A micron of feed wire costs
# 0.1 ps in the choice, so nearby taps win among similar arrivals.
set target [mean_register_arrival core_clk]
set candidates [ungated_tree_nets [[$block findBTerm core_clk] getNet]]

proc wire_delay {distance} {
  return [expr {0.0017 * $distance * $distance}]
}

proc tap_distance {driver x y} {
  lassign [$driver getLocation] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
}

# The tap with the least cost for a buffer at x y, whose arrival past its tap's driver, wire aside, is offset
proc best_tap {x y offset} {
  global candidates target
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net driver
    set distance [tap_distance $driver $x $y]
    set expected [expr {[arrival [$driver getName]/Y] + $offset + [wire_delay $distance]}]
    set cost [expr {abs($expected - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $expected $cost]
      set best_cost $cost
    }
  }
  return $best
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

set macro_buffers {}
set index 0
dict for {macro pins} $macro_clock_pins {
  foreach entry $pins {
    if {[[lindex $entry 1] getName] ne "core_clk"} {
      error "$macro takes its clock from [[lindex $entry 1] getName], not from core_clk"
    }
  }

  # The buffer stands on the channel side of the pins, a little below them
  set box [[lindex $pins 0 0] getBBox]
  set side [expr {[[$block findInst $macro] getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$index]
  $buffer setLocation [expr {[$box xMin] + $side * 1500}] [expr {[$box yMin] - 500}]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clk_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach entry $pins {
    [lindex $entry 0] connect $macro_net
  }
  lassign [$buffer getLocation] x y
  [$buffer findITerm A] connect [lindex [best_tap $x $y 40.0] 0]
  dict set macro_buffers $macro [list $buffer "$macro/[[[lindex $pins 0 0] getMTerm] getName]"]
  incr index
}

proc macro_offset {macro} {
  global macro_buffers target
  lassign [dict get $macro_buffers $macro] buffer pin
  return [expr {[arrival $pin] - $target}]
}

for {set round 0} {$round < 3} {incr round} {
  dict for {macro entry} $macro_buffers {
    lassign $entry buffer pin
    estimate_parasitics -placement
    set input [$buffer findITerm A]
    set driver [tap_driver [$input getNet]]
    lassign [$buffer getLocation] x y
    set error [macro_offset $macro]
    set offset [expr {[arrival $pin] - [arrival [$driver getName]/Y] - [wire_delay [tap_distance $driver $x $y]]}]
    lassign [best_tap $x $y $offset] tap expected
    if {$tap ne [$input getNet] && abs($expected - $target) < abs($error) - 5} {
      $input disconnect
      $input connect $tap
    }
  }
}
estimate_parasitics -placement
dict for {macro entry} $macro_buffers {
  puts [format "%s on %s, %.1f ps from the register mean" $macro \
    [[[[lindex $entry 0] findITerm A] getNet] getName] [macro_offset $macro]]
}
global_connect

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
dict for {macro pins} $macro_clock_pins {
  foreach entry $pins {
    set name "$macro/[[[lindex $entry 0] getMTerm] getName]"
    puts $report [format "%7.1f ps from the register mean  %s" [expr {[arrival $name] - $mean}] $name]
  }
}
close $report
flow_metric core_clk_mean_arrival_slow_ps [format %.1f $mean]

# Repair
# Setup and hold at both corners, with 10 ps margins for routing and the flat sign-off views
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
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
