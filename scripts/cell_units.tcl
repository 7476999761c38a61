# CELL_UNITS_TSV=units.tsv [CELL_UNITS_DB=block.odb] [CELL_UNITS_CLOCK_TSV=clock.tsv] openroad -exit scripts/cell_units.tcl writes "instance<TAB>unit" for every instance of the database (names as the database holds them) and, for clock cells, "instance<TAB>unit served<TAB>nearest clock gate above, or root"; it prints FAIL and exits 1 when an instance is left without a unit

# Rules, in order:
#  1. Cells without signal pins (taps, fill, decaps) are physical.
#  2. Registers, clock gates and macros (cells with a clock pin) belong to the unit in their RTL name, or to
#     top when the name holds none.
#  3. Clock gates, and every other cell on a net from a clock port to a clock pin or loading such a net, are
#     clock_tree. Each of them also gets the unit it serves: a gate the unit of its name, a buffer the one unit
#     of the clock pins below it, or shared. Gates keep their own unit as ends of the search below.
#  4. Any other cell takes the unit of the nearest register, gate, macro or output port in its fan-out, counted
#     in cell levels. Where units tie at that level, the nearest unit in its fan-in wins (registers, macros and
#     input ports), and where that ties too, the first tied fan-out unit in the order below.
#  5. A cell that reaches nothing in its fan-out takes the nearest unit in its fan-in.
#  6. A cell wired to no other cell (a tie cell left driving nothing) belongs to top.
# Ports belong to their interface: rx_ to rx_ingress, tx_ to tx_egress, reg_ to reg_bridge, others to top.

namespace eval cell_units {
  variable order {rx_ingress hazard_ctrl context_table acc_buffer g_pair[0] g_pair[1] g_pair[2] g_pair[3]
    undo_log drain tx_egress reg_bridge reg_file top clock_tree physical}
  variable unit
  variable served
  array unset unit
  array unset served
}

proc cell_units::fail {text} {
  puts "FAIL cell_units: $text"
  exit 1
}

proc cell_units::name_unit {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_(rx_ingress|hazard_ctrl|context_table|acc_buffer|undo_log|drain|tx_egress|reg_bridge|reg_file)\.} \
         $plain -> module]} {
    return $module
  }
  if {[regexp {^g_pair\[([0-3])\]\.} $plain -> pair]} {
    return "g_pair\[$pair\]"
  }
  return top
}

proc cell_units::port_unit {name} {
  switch -glob -- $name {
    rx_* { return rx_ingress }
    tx_* { return tx_egress }
    reg_* { return reg_bridge }
    default { return top }
  }
}

# Database
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  if {![info exists ::env(CELL_UNITS_DB)] || ![file exists $::env(CELL_UNITS_DB)]} {
    cell_units::fail "no database loaded and none at CELL_UNITS_DB"
  }
  read_db $::env(CELL_UNITS_DB)
  set block [ord::get_db_block]
}
if {![info exists ::env(CELL_UNITS_TSV)]} {
  cell_units::fail "CELL_UNITS_TSV names no output file"
}

# Cell kinds
set cells {}
foreach inst [$block getInsts] {
  set signal_pins 0
  set clock_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "CLOCK"} {
      incr clock_pins
    } elseif {$type ne "POWER" && $type ne "GROUND"} {
      incr signal_pins
    }
  }
  set name($inst) [$inst getName]
  if {$clock_pins == 0 && $signal_pins == 0} {
    set cell_units::unit($inst) physical
  } elseif {$clock_pins > 0} {
    set anchor($inst) [cell_units::name_unit $name($inst)]
    set cell_units::unit($inst) $anchor($inst)
  }
  lappend cells $inst
}

# Clock nets: back from every clock pin through buffers, inverters and gate outputs to the port
proc cell_units::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

foreach inst [array names anchor] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![info exists clock_net($net)]} {
      set clock_net($net) 1
      set drive [cell_units::driver $net]
      if {$drive eq ""} break
      set source [$drive getInst]
      if {[info exists anchor($source)]} {
        set net [[$source findITerm CLK] getNet]
      } else {
        set net "NULL"
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
        }
      }
    }
  }
}

# Clock cells: gates driving a clock net, and every other cell with an input on one
foreach net [array names clock_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists anchor($inst)]} {
      set clock_cell($inst) gate
      set cell_units::unit($inst) clock_tree
    } elseif {[$iterm isInputSignal] && ![info exists anchor($inst)]} {
      set clock_cell($inst) buffer
      set cell_units::unit($inst) clock_tree
    }
  }
}

# Units that each clock net serves, from the clock pins below it
proc cell_units::net_served {net} {
  variable net_units
  upvar #0 anchor anchor clock_cell clock_cell
  if {[info exists net_units($net)]} { return $net_units($net) }
  set net_units($net) {}
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists anchor($inst)]} {
      lappend units $anchor($inst)
    } elseif {[info exists clock_cell($inst)]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend units {*}[net_served [$output getNet]]
        }
      }
    }
  }
  set net_units($net) [lsort -unique $units]
  return $net_units($net)
}

foreach inst [array names clock_cell] {
  if {$clock_cell($inst) eq "gate"} {
    set cell_units::served($inst) $anchor($inst)
    continue
  }
  set units {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend units {*}[cell_units::net_served [$iterm getNet]]
    }
  }
  # dummy loads serve what their input net serves
  if {$units eq {}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend units {*}[cell_units::net_served [$iterm getNet]]
      }
    }
  }
  set units [lsort -unique $units]
  set cell_units::served($inst) [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
}

# Nearest clock gate above each clock cell; a gate counts as its own
proc cell_units::gate_above {inst} {
  variable above
  upvar #0 clock_cell clock_cell name name
  if {[info exists above($inst)]} { return $above($inst) }
  if {$clock_cell($inst) eq "gate"} {
    set above($inst) $name($inst)
    return $above($inst)
  }
  set above($inst) root
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set drive [driver [$iterm getNet]]
    if {$drive ne "" && [info exists clock_cell([$drive getInst])]} {
      set above($inst) [gate_above [$drive getInst]]
    }
  }
  return $above($inst)
}

# Signal graph between the remaining cells, with registers, gates, macros and ports at its ends
foreach net [$block getNets] {
  if {[info exists clock_net($net)] || [$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port:[cell_units::port_unit [$bterm getName]]"
    } else {
      lappend sinks "port:[cell_units::port_unit [$bterm getName]]"
    }
  }
  foreach driver $drivers {
    foreach sink $sinks {
      if {$driver eq $sink} continue
      lappend fanout($driver) $sink
      lappend fanin($sink) $driver
    }
  }
}

# Level-by-level search from the ends over free cells. A cell gets every unit that reaches it at its
# first level.
proc cell_units::search {edges_name seeds level_name units_name} {
  upvar #0 $edges_name edges $level_name level $units_name units
  upvar #0 anchor anchor clock_cell clock_cell
  set pairs $seeds
  set depth 1
  while {[llength $pairs] > 0} {
    set reached {}
    foreach {inst unit} $pairs {
      if {![info exists level($inst)]} {
        set level($inst) $depth
        set units($inst) [list $unit]
        lappend reached $inst
      } elseif {$level($inst) == $depth && $unit ni $units($inst)} {
        lappend units($inst) $unit
      }
    }
    set pairs {}
    foreach inst $reached {
      if {![info exists edges($inst)]} continue
      foreach next $edges($inst) {
        if {[string match port:* $next] || [info exists anchor($next)] || [info exists clock_cell($next)]} continue
        foreach unit $units($inst) { lappend pairs $next $unit }
      }
    }
    incr depth
  }
}

proc cell_units::free {inst} {
  upvar #0 anchor anchor clock_cell clock_cell
  return [expr {![string match port:* $inst] && ![info exists anchor($inst)] && ![info exists clock_cell($inst)]
                && ![info exists ::cell_units::unit($inst)]}]
}

# fan-out side: back from the inputs of registers, gates, macros and output ports
set seeds {}
foreach end [concat [array names anchor] [array names fanin port:*]] {
  if {![info exists fanin($end)]} continue
  set end_unit [expr {[string match port:* $end] ? [string range $end 5 end] : $anchor($end)}]
  foreach driver $fanin($end) {
    if {[cell_units::free $driver]} { lappend seeds $driver $end_unit }
  }
}
cell_units::search fanin $seeds out_level out_units

# fan-in side: forward from the outputs of registers, macros and input ports
set seeds {}
foreach start [concat [array names anchor] [array names fanout port:*]] {
  if {![info exists fanout($start)]} continue
  set start_unit [expr {[string match port:* $start] ? [string range $start 5 end] : $anchor($start)}]
  foreach sink $fanout($start) {
    if {[cell_units::free $sink]} { lappend seeds $sink $start_unit }
  }
}
cell_units::search fanout $seeds in_level in_units

# Choice per free cell
array set rule_count {fan-out 0 tie,fan-in 0 tie,order 0 fan-in 0 unwired 0}
set missing {}
foreach inst $cells {
  if {[info exists cell_units::unit($inst)]} continue
  if {[info exists out_units($inst)]} {
    set tied $out_units($inst)
    if {[llength $tied] == 1} {
      set choice [lindex $tied 0]
      incr rule_count(fan-out)
    } elseif {[info exists in_units($inst)] && [llength $in_units($inst)] == 1} {
      set choice [lindex $in_units($inst) 0]
      incr rule_count(tie,fan-in)
    } else {
      set choice ""
      foreach candidate $cell_units::order {
        if {$candidate in $tied} { set choice $candidate; break }
      }
      incr rule_count(tie,order)
    }
  } elseif {[info exists in_units($inst)]} {
    set choice ""
    foreach candidate $cell_units::order {
      if {$candidate in $in_units($inst)} { set choice $candidate; break }
    }
    incr rule_count(fan-in)
  } elseif {![info exists fanout($inst)] && ![info exists fanin($inst)]} {
    set choice top
    incr rule_count(unwired)
  } else {
    lappend missing $name($inst)
    continue
  }
  set cell_units::unit($inst) $choice
}

# Output
set out [open $::env(CELL_UNITS_TSV) w]
foreach inst $cells {
  if {[info exists cell_units::unit($inst)]} {
    puts $out "$name($inst)\t$cell_units::unit($inst)"
    incr count($cell_units::unit($inst))
  }
}
close $out
if {[info exists ::env(CELL_UNITS_CLOCK_TSV)]} {
  set out [open $::env(CELL_UNITS_CLOCK_TSV) w]
  foreach inst $cells {
    if {[info exists cell_units::served($inst)]} {
      puts $out "$name($inst)\t$cell_units::served($inst)\t[cell_units::gate_above $inst]"
    }
  }
  close $out
}

foreach unit $cell_units::order {
  puts [format "unit %-14s %7d" $unit [expr {[info exists count($unit)] ? $count($unit) : 0}]]
}
puts [format "rule fan-out %d, tie to fan-in %d, tie by order %d, fan-in only %d, unwired %d" \
  $rule_count(fan-out) $rule_count(tie,fan-in) $rule_count(tie,order) $rule_count(fan-in) $rule_count(unwired)]
if {[llength $missing] > 0} {
  cell_units::fail "[llength $missing] of [llength $cells] instances without a unit, first [lindex $missing 0]"
}
puts "PASS cell_units: [llength $cells] instances in [array size count] units, written to $::env(CELL_UNITS_TSV)"
