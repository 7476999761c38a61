# Holds a placed or routed inr_slice database to the floorplan, grid and scan targets; exits 1 on any failure
source build/flow/synth/settings.tcl
set database $::env(FLOW_CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {passed item detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} { incr failures }
}

proc microns {value} { return [expr {$value / 1000.0}] }

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.6) <= 0.032}] outline [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]
result [expr {[$die dx] % 1728 == 0}] die_width [format "%.3f um, a whole number of 1.728 um host-bus periods" [microns [$die dx]]]

# Logic cells
# Fillers, decaps and taps (FILLER*, DECAP*, TAPCELL*) are left out, so that utilization and the SLVT share
# read the same on a placed and on a routed and filled block.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set physical_only 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical_only
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}

# The floorplan stage records the cell area that it sized the core from, since timing-driven placement and
# repair add buffers later.
set sized_from [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set starting [expr {$sized_from eq "NULL" ? 0 : 100 * ([$sized_from getValue] + $macro_area) / ($core_width * $core_height)}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($starting - 52) <= 1}] utilization [format \
  "%.1f%% at the floorplan, target 52%%, now %.1f%% (logic cells and macros over the core, %d fillers, decaps and taps aside)" \
  $starting $utilization $physical_only]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100}]
result [expr {$slvt_share <= 35}] slvt_share [format "%.1f%% of %d logic cells, at most 35%%" $slvt_share $cells]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
result [expr {[dict get $counts fakeregfile_128x64] == 8 && [dict get $counts fakeram_256x128] == 2}] macro_count $counts

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_tracks [expr {([$box yMin] - [$die yMin]) % 48 == 0}]
  result [expr {$orient in {R0 MY} && $inside && $fixed && $on_tracks}] macro \
    "$name [expr {$orient eq "MY" ? "FN" : $orient eq "R0" ? "N" : $orient}] at ([microns [$box xMin]], [microns [$box yMin]]), [$inst getPlacementStatus]"
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set flush [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    result $flush macro_edge "$name flush with the north or south core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set overlap [expr {[$box xMin] < [[$other getBBox] xMax] && [[$other getBBox] xMin] < [$box xMax]
                       && [$box yMin] < [[$other getBBox] yMax] && [[$other getBBox] yMin] < [$box yMax]}]
    if {$overlap} { result 0 macro_overlap "$name and [$other getName]" }
  }
}

# Keep-outs
# Every macro's pin edge (west for N, east for FN) faces a channel of at least 8.64 um that holds no other
# macro, and the channel is either under a partial blockage of at most 40% or, once legalized, has no cell
# within the 1.08 um pin halo.
proc pin_edge_window {inst width} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
  return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] >= 100} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]
}]
set legalized 1
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { set legalized 0 }
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set channel [pin_edge_window $inst 8640]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [pin_edge_window $other 0] ]} { set clear 0 }
    set box [$other getBBox]
    if {$other ne $inst && [overlaps $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { set clear 0 }
  }
  set covered 0
  foreach blockage $blockages {
    if {[overlaps $channel [lrange $blockage 0 3]] && [lindex $blockage 4] <= 40} { set covered 1 }
  }
  set halo [pin_edge_window $inst 1080]
  set intruders 0
  if {!$covered} {
    foreach box $cell_boxes {
      if {[overlaps $halo $box]} { incr intruders }
    }
  }
  result [expr {$clear && ($covered || $intruders == 0)}] keep_out \
    "[$inst getName]: channel [expr {$clear ? "clear" : "blocked by a macro"}], [expr {$covered ? "partial blockage of at most 40%" : "$intruders cells in the pin halo"}]"
}

# Pins
# Receive on the west edge, transmit on the east, everything else on the south; clocks near the middle.
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    result 0 pin "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected [expr {[string match rx_* $name] ? "west" : [string match tx_* $name] ? "east" : "south"}]
  dict incr sides $side
  if {$side ne $expected} { result 0 pin "$name on the $side edge, expected $expected" }
  if {$name in {core_clk cfg_clk}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    result [expr {$offset <= 0.1}] clock_pin [format "%s %.1f%% of the width from the middle of the south edge" $name [expr {100 * $offset}]]
  }
  set layer_name [$layer getName]
  if {($side in {west east} && $layer_name ne "M4") || ($side eq "south" && $layer_name ne "M5")} {
    result 0 pin_layer "$name on $layer_name"
  }
}
result [expr {[dict get $sides west] == 148 && [dict get $sides east] == 131 && [dict get $sides south] == 102 && ![dict exists $sides north]}] pin_sides $sides

# Scan chains
# Each chain is followed from scan_in[k] through SI and QN to scan_out[k]. Placement, repair and the tree stage
# put buffers (hold buffers above all) and inverters between the links, so every link is followed through them.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# 1 for an inverter, 0 for a buffer, empty for any other cell
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  if {[regexp {^(BUF|HB|CKBUF)} $master]} { return 0 }
  return ""
}

proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[inversion $inst] eq ""} { return [list cell $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The SI pins and scan_out ports that a net reaches through buffers and inverters, each as
# {flop inst repeaters inverters} or {port name repeaters inverters}. The depth bound stops a loop of repeaters
# in a broken netlist.
proc scan_loads {net {repeaters 0} {inverters 0}} {
  set loads {}
  if {$net eq "NULL" || $repeaters > 64} { return $loads }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend loads [list port [$bterm getName] $repeaters $inverters] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set flip [inversion $inst]
    if {$flip ne ""} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$repeaters + 1}] [expr {$inverters + $flip}]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $repeaters $inverters]
    }
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]] }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain_flops }
}
result [expr {$plain_flops == 0}] scan_flops "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

# A synchronizer's first stage takes a reset pin or a flop of the other clock and feeds one flop of its own
# clock through D; the chain must take that flop next.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[inversion $inst] ne ""} {
      lappend loads {*}[flop_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}
set first_stages {}
dict for {name domain} $scan_flops {
  lassign [data_source [[$block findInst $name] findITerm D]] kind source
  if {!(($kind eq "port" && $source in {core_rst_n cfg_rst_n})
        || ($kind eq "cell" && [dict exists $scan_flops [$source getName]] && [dict get $scan_flops [$source getName]] ne $domain))} continue
  set loads [flop_loads [[[$block findInst $name] findITerm QN] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0 1] eq "D"} { lappend first_stages $name }
}

# A link must lead to exactly one SI pin or scan_out port, and its inverters must cancel, so that every
# flop's QN is the only inversion on the chain, as stitched.
set seen {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set order {}
  set domains {}
  set ended ""
  set repeaters 0
  set links 0
  set inverting_links 0
  while {[llength $loads] == 1 && [llength $order] <= [dict size $scan_flops]} {
    lassign [lindex $loads 0] kind target link_repeaters link_inverters
    incr repeaters $link_repeaters
    incr links
    if {$link_inverters % 2} { incr inverting_links }
    if {$kind eq "port"} {
      set ended $target
      break
    }
    lappend order [$target getName]
    dict set domains [dict get $scan_flops [$target getName]] 1
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  set branches [llength $loads]
  foreach name $order { dict incr seen $name }
  lappend lengths [llength $order]
  set expected_domain [expr {$chain < 8 ? "core_clk" : "cfg_clk"}]
  set last [lindex $order end]
  set pairs_kept 1
  foreach first $first_stages {
    set position [lsearch -exact $order $first]
    if {$position < 0} continue
    set following [lindex $order [expr {$position + 1}]]
    if {$following eq "" || [lindex [data_source [[$block findInst $following] findITerm D]] 1] ne [$block findInst $first]} {
      set pairs_kept 0
    }
  }
  set end [expr {$ended ne "" ? $ended : $branches > 1 ? "a fork to $branches loads" : "nothing"}]
  result [expr {$ended eq "scan_out\[$chain\]" && [dict keys $domains] eq $expected_domain && $last ni $first_stages
                && $pairs_kept && $inverting_links == 0}] \
    chain "$chain: [llength $order] flops on [dict keys $domains], $repeaters buffers and inverters, $inverting_links of $links links invert, ends at $end"
}
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
set repeated [llength [lmap {name count} $seen {if {$count > 1} {set name} else continue}]]
result [expr {$missing == 0 && $repeated == 0}] chains_complete "[dict size $seen] of [dict size $scan_flops] scan flops in the 9 chains, $repeated in more than one"
set core_lengths [lrange $lengths 0 7]
result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 2}] chain_balance "core_clk chains $core_lengths, cfg_clk chain [lindex $lengths 8]"
result [expr {[llength $first_stages] >= 4}] synchronizers "[llength $first_stages] first stages found, none ends a chain and each is followed by its second stage"

# Routing layers
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] routing_layers \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M1 for cell pins)"
set top_routing [[$tech findLayer M7] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} { incr above }
    }
  }
}
result [expr {$above == 0}] top_layer "$above shapes above M7"

# Host-bus tracks
# Every host-bus track carries an obstruction over the die's height and no shape of the block.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index $::env(HOST_BUS_FIRST)} {$index < [llength $tracks]} {incr index $::env(HOST_BUS_EVERY)} {
  lappend reserved [lindex $tracks $index]
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set unguarded [llength [lmap x $reserved {if {[dict exists $obstructed $x]} continue; set x}]]
result [expr {$unguarded == 0}] host_bus_guard "[llength $reserved] host-bus tracks, $unguarded without an obstruction"

proc on_host_bus {x0 x1 reserved} {
  # A shape meets a track when it reaches within half a wire width (16 nm) of the track's centre line.
  set low [expr {($x0 - 16 - [lindex $reserved 0]) / 192}]
  set index [expr {max(0, int(floor($low)))}]
  for {} {$index < [llength $reserved]} {incr index} {
    set x [lindex $reserved $index]
    if {$x - 16 >= $x1} break
    if {$x + 16 > $x0} { return $x }
  }
  return ""
}
# The M7 parts of a via placed at (x, y)
proc via_m7_spans {via x y m7} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} { lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
  }
  return $spans
}
proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  return $via
}

set hits {}
foreach net [$block getNets] {
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        lappend spans {*}[via_m7_spans [via_of $box] $x $y $m7]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          lappend spans {*}[via_m7_spans $via $x $y $m7]
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend spans [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  foreach span $spans {
    set track [on_host_bus {*}$span $reserved]
    if {$track ne ""} { lappend hits "[$net getName] at x [microns $track]" }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      set track [on_host_bus [$box xMin] [$box xMax] $reserved]
      if {$track ne ""} { lappend hits "pin [$bterm getName] at x [microns $track]" }
    }
  }
}
result [expr {[llength $hits] == 0}] host_bus_clear "[llength $hits] M7 shapes on host-bus tracks [lrange $hits 0 4]"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures in $database"
exit [expr {$failures ? 1 : 0}]
