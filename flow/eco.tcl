# ECO round on the routed block: timing repair on the source stage's extracted parasitics, the router's last
# markers, then incremental global routing of what changed. Detailed routing is flow/eco_route.tcl.
source flow/common.tcl
set source_stage [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "final"}]
read_stage $source_stage
set block [ord::get_db_block]
set stage_dir build/flow/$::env(FLOW_STAGE)
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use HB*xp67_ASAP7_75t_*
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The source stage's own extraction, from the rules that sign-off extracts with. On run r08 its SPEF files
# equalled sign-off's byte for byte but for the date line.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/flow/$source_stage/$corner.spef
}

# Scan enable stays free, as in the tree and routing stages
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

proc slack_metrics {when} {
  flow_metric ${when}_setup_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}
slack_metrics before

# Router markers left by the last detailed route
# The wires of every net named at a marker are taken up and routed again.
set marked {}
set markers build/flow/[expr {$source_stage eq "final" ? "route" : $source_stage}]/drc.rpt
if {[file exists $markers]} {
  set file [open $markers]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[string match PIN/* $source] || [string match obs* $source]} continue
      set net [$block findNet [string map {net: ""} $source]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
    }
  }
  close $file
}
flow_metric marked_nets [dict size $marked]

# Repairs
# Cells that the repair leaves alone stay LOCKED through detailed placement, so only new and resized cells move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Clock sinks over the slew limit
# A register that placement left far from its leaf buffer gets a slow clock edge at the end of the long leaf
# wire: on run r12's final stage one flop stood 22 um from its leaf buffer and 3.5 um from a sibling leaf's,
# with 82.3 ps at SS against the 60 ps limit. Such a sink moves to the sibling leaf, fed from the same parent
# net, whose buffer stands nearest it, which keeps its place in the balanced tree. Both nets are routed again.
set sink_slew_limit 55.0
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc distance {iterm x y} {
  set box [[$iterm getInst] getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
set moved_sinks 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [leaf_driver $net]
  if {$driver eq "NULL"} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $sink_slew_limit} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $net
    set best_distance [distance $driver $x $y]
    foreach sibling_pin [$parent getITerms] {
      if {![$sibling_pin isInputSignal]} continue
      set output [[$sibling_pin getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set sibling [$output getNet]
      if {![string match clknet_* [$sibling getName]]} continue
      set sibling_distance [distance $output $x $y]
      if {$sibling_distance < $best_distance - 5000} {
        set best $sibling
        set best_distance $sibling_distance
      }
    }
    puts [format "clock sink %s: %.1f ps on %s, %s" $name $slew [$net getName] \
      [expr {$best eq $net ? "no nearer sibling leaf" : "moves to [$best getName]"}]]
    if {$best eq $net} continue
    $iterm disconnect
    $iterm connect $best
    dict set marked [$net getName] 1
    dict set marked [$best getName] 1
    incr moved_sinks
  }
}
flow_metric clock_sinks_moved $moved_sinks

# Exact setup pass
# repair_timing times a net whose cell it has touched without the extracted parasitics, even once the move is
# undone: in the second round of run r17 it read -0.5 ps as +6.5 ps without changing a cell. replace_cell keeps
# the extracted parasitics of every net, so each cell on the worst path tries the other Vt and drive strengths
# of its function here, and a swap stays only if it shortens the setup shortfall and hold keeps its margin.
# The capture register's own clock delay cells (clkdelay_*, the balancing's), the three nearest it with at most
# 16 flops behind them, try the buffers and delay cells too, as long as those flops keep 10 ps of hold at every
# corner (or what they had) and the port registers among them stay within 42 ps of the flops' mean late arrival
# (release 1.1's bound on port registers is 45 ps, midway between early and late). On run r18 the header check
# ended 1.4 ps short at sign-off: its registers hang behind the root's own delay chain, 28 ps after the mean
# with 23.8 ps of hold or more at their data inputs, and swaps on the data path alone reached +0.25 ps on r18's
# final stage.
source flow/clock_balance.tcl
proc setup_shortfall {margin} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1] {
    set total [expr {$total + $margin - [sta::time_sta_ui [$path slack]]}]
  }
  return $total
}

proc swap_candidates {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.+?)x[0-9]+p?[0-9]*f?_ASAP7_75t_(R|L|SL)$} $master -> function]} { return {} }
  set names {}
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_*] {
    set name [get_property $cell name]
    if {$name eq $master || $name in $names} continue
    if {[string match HB* $name]} continue
    set banned 0
    foreach pattern $::env(FLOW_DONT_USE) { if {[string match $pattern $name]} { set banned 1 } }
    if {$banned || ![sta::equiv_cells $cell [lindex [get_lib_cells */$master] 0]]} continue
    lappend names $name
  }
  return $names
}

set clock_cell_masters {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach vt {R L SL} { lappend clock_cell_masters ${name}_ASAP7_75t_$vt }
}
set clock_cell_flops 16
set clock_cell_hold 10.0
set clock_cell_offset 42.0

# The capture register's clock delay cells with at most clock_cell_flops flops behind them, nearest first
proc capture_clock_cells {endpoint} {
  if {[$endpoint is_top_level_port]} { return {} }
  set inst [get_cells -of_objects $endpoint]
  if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} { return {} }
  set net [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm CLK] getNet]
  set cells {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[is_gate $cell] || ![is_tree_buffer $cell]} break
    if {[llength [flops_below $net]] > $::clock_cell_flops} break
    if {[string match clkdelay_* [$cell getName]]} { lappend cells $cell }
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

# Port registers: a timing path from a data input or to an output, as make clock-report counts them. Clocks,
# resets and scan_en are no data ports.
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}} continue
  set port
}]
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
flow_metric port_registers [dict size $port_registers]
proc port_flops {flops} {
  return [lmap flop $flops { if {![dict exists $::port_registers [$flop getName]]} continue; set flop }]
}

# Worst hold slack at the data and scan inputs of flops, and the latest port register's arrival from the mean
proc flops_hold {flops} {
  set worst 1e9
  foreach flop $flops {
    foreach name {D SI} {
      set pin [get_pins -quiet [$flop getName]/$name]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}
proc flops_offset {flops} {
  set latest -1e9
  foreach flop $flops { set latest [expr {max($latest, [arrival [$flop getName]/CLK])}] }
  return [expr {$latest - $::register_mean}]
}

# Each clock cell tries its masters at most twice in a pass, and only the three nearest the register do
proc clock_cell_swap {cell margin hold_floor} {
  if {[dict exists $::clock_tries $cell] && [dict get $::clock_tries $cell] >= 2} { return 0 }
  dict incr ::clock_tries $cell
  set inst [get_cells [$cell getName]]
  set flops [flops_below [[$cell findITerm Y] getNet]]
  set ports [port_flops $flops]
  set master [get_property $inst ref_name]
  set best $master
  set best_shortfall [setup_shortfall $margin]
  set floor [expr {min($::clock_cell_hold, [flops_hold $flops])}]
  foreach candidate $::clock_cell_masters {
    if {$candidate eq $master} continue
    replace_cell $inst $candidate
    set shortfall [setup_shortfall $margin]
    if {$shortfall < $best_shortfall - 0.1 && [flops_hold $flops] >= $floor
        && (![llength $ports] || [flops_offset $ports] <= $::clock_cell_offset)
        && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
      set best $candidate
      set best_shortfall $shortfall
    }
  }
  replace_cell $inst $best
  if {$best eq $master} { return 0 }
  puts [format "exact setup pass: clock cell %s %s -> %s, shortfall %.1f ps; %d flops, %d on ports, latest port register %.1f ps after the mean; hold %.1f ps" \
    [$cell getName] $master $best $best_shortfall [llength $flops] [llength $ports] \
    [expr {[llength $ports] ? [flops_offset $ports] : 0.0}] [flops_hold $flops]]
  return 1
}

proc exact_setup_pass {margin hold_floor rounds} {
  set swaps 0
  set clock_swaps 0
  set ::exact_endpoints {}
  set ::clock_tries {}
  for {set round 0} {$round < $rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} break
    # The path's objects are read before any swap, which invalidates them
    set endpoint [get_property $path endpoint]
    dict set ::exact_endpoints [get_full_name $endpoint] 1
    set clock_cells [lrange [capture_clock_cells $endpoint] 0 2]
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(DFF|SDF|ICG|DLL|fake)} [get_property $inst ref_name]] || $inst in $cells} continue
      lappend cells $inst
    }
    set improved 0
    foreach inst $cells {
      set master [get_property $inst ref_name]
      set best $master
      set best_shortfall [setup_shortfall $margin]
      foreach candidate [swap_candidates $inst] {
        replace_cell $inst $candidate
        set shortfall [setup_shortfall $margin]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$shortfall < $best_shortfall - 0.1 && $hold >= $hold_floor} {
          set best $candidate
          set best_shortfall $shortfall
        }
      }
      replace_cell $inst $best
      if {$best ne $master} {
        puts [format "exact setup pass: %s %s -> %s, shortfall %.1f ps" [get_full_name $inst] $master $best $best_shortfall]
        incr swaps
        set improved 1
      }
    }
    foreach cell $clock_cells {
      if {[clock_cell_swap $cell $margin $hold_floor]} {
        incr swaps
        incr clock_swaps
        set improved 1
      }
    }
    if {!$improved} break
  }
  flow_metric exact_setup_clock_swaps $clock_swaps
  return $swaps
}

set register_mean [mean_register_arrival core_clk]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_metric exact_setup_swaps [exact_setup_pass [expr {$source_stage eq "final" ? 20 : 10}] \
  [expr {min($hold_before, 10.0)}] 20]
slack_metrics exact_pass

# The paths that the exact pass timed are left to it: repair_timing would time the nets of each cell it
# touches on the placement's estimate. On run r18's first round it took the header check from -1.8 ps after
# the exact pass to -10.2 ps after routing.
set kept {}
foreach endpoint [dict keys $exact_endpoints] {
  set to [get_pins -quiet $endpoint]
  if {$to eq ""} { set to [get_ports $endpoint] }
  foreach path [find_timing_paths -path_delay max -to $to -group_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(DFF|SDF|ICG|DLL|fake)} [get_property $inst ref_name]]} continue
      dict set kept [get_full_name $inst] 1
    }
  }
}
flow_metric exact_pass_kept_cells [dict size $kept]
if {[dict size $kept]} { set_dont_touch [get_cells [dict keys $kept]] }

repair_design
# The first round's setup margin reaches the paths that sign-off's slack puts just above zero, such as
# tx_tready into the transmit output register (+13.3 ps at SS on r08). The second round mends only what the
# first round's routing left below its smaller setup margin, so that a round with nothing to mend routes
# nothing. Its hold margin is the larger one, since its routing is the last: on run r15's trial the first
# round's routing took a lane's path into an accumulator macro from the 10 ps margin down to 6.5 ps at FF,
# and a second round at 5 ps left it there, under sign-off's 8 ps.
# Buffer removal is skipped: its slew estimate crashed OpenROAD in the second round of run r11
# (UnbufferMove, signal 11). Buffering and cloning are skipped too: rebuffering builds its trees from the
# global routes, and on run r13 a net whose incremental route reached one of its two pins stopped it
# (RSZ-0074).
set setup_margin [expr {$source_stage eq "final" ? 20 : 5}]
set hold_margin [expr {$source_stage eq "final" ? 10 : 12}]
flow_metric setup_margin_ps $setup_margin
flow_metric hold_margin_ps $hold_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
if {[dict size $kept]} { unset_dont_touch [get_cells [dict keys $kept]] }

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
# Only the cells locked above go back to PLACED. Taps and other cells that the final stage holds LOCKED stay so.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
flow_metric changed_cells [llength $changed]

# Nets whose pins changed or moved, and the marked ones, lose their wires and are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
  }
}
# The wires of cells beside a changed one go too, so that their pin access is laid out again next to the new or
# resized cell
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 300}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach window $near {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] 1 }
    }
    break
  }
}
# Kept wires that break on a pin
# The detailed router cuts its wires where its work regions meet, at gcell edges. Where such a cut lies on a pin
# of the net, as when a wire leaves an SDFH scan input east on M2 a few nm before the edge, the ECO router's region
# beyond the edge takes the pin as its own terminal, finds none of the pin's access points inside, and stops
# with DRT-1231. Such nets are routed again. On r12's final stage there were 22, among them the two scan inputs
# at which the r12 ECO had stopped.
proc pin_breaks {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ends {}
  set vias {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        dict incr ends "$layer $last"
        dict incr ends "$layer $point"
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set vias $last 1
      set layer [[$decoder getLayer] getName]
    }
  }
  set pins {}
  dict for {end count} $ends {
    lassign $end layer x y
    if {$count < 2 || [dict exists $vias "$x $y"]} continue
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {[$shape_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin]
            && $y <= [$box yMax]} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [lsort -unique $pins]
}
# Nets left without a wire
# Repair moves that are tried and then undone take up the wires of the nets they touched, with no change left to
# the netlist. On run r15's trial the second round kept no change, yet 20 nets on commutative inputs (pin swaps:
# AND2 A, OR5 A and C) had lost their wires; with nothing marked that round routed nothing, and sign-off found
# the 20 nets open. Every signal net with two or more pins and no wire is routed again.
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
if {[dict size $marked]} {
  set broken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $marked [$net getName]]} continue
    set pins [pin_breaks $net]
    if {![llength $pins]} continue
    puts "wire of [$net getName] breaks on $pins"
    dict set marked [$net getName] 1
    incr broken
  }
  flow_metric pin_break_nets $broken
}
proc destroy_wires {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires [dict keys $marked]
# The incremental route may leave a few overflows beside the changed cells, which detailed routing clears: run
# r14's first round had 3 on M2 among 205 nets and stopped at GRT-0116. The router's markers and sign-off's
# routing check decide.
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
# Incremental global routing is checked the same way, since the list below is what detailed routing is given
set late 0
foreach name [unwired_nets] {
  if {[dict exists $marked $name]} continue
  puts "net $name has no wire after global routing"
  dict set marked $name 1
  incr late
}
flow_metric unwired_nets_after_global_route $late
flow_metric rerouted_nets [dict size $marked]

# Detailed routing, fill and the round's outputs follow in flow/eco_route.tcl, in sessions of their own that
# start from this database: a pin without an access point (DRT-1231) stops the router, and a new session is
# the only clean restart (run r11 restarted the router in the same session and ended with 1,199 markers).
write_db $stage_dir/global_route.odb
set file [open $stage_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $marked]] \n]
close $file
