# A bad copy of a placed or routed database, which the floorplan check must fail: FLOW_FAULT names the fault
source build/flow/synth/settings.tcl
read_db $::env(FLOW_FAULT_DB)
set block [ord::get_db_block]
set fault $::env(FLOW_FAULT)

# The next flop of a chain from a net, with the buffers and inverters on the way
proc next_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst {}] }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lassign [next_link [[$inst findITerm Y] getNet]] flop repeaters
      if {$flop ne ""} { return [list $flop [linsert $repeaters 0 $inst]] }
    }
  }
  return {}
}

# The flops of a chain up to the first link past the hundredth flop that starts with a hold buffer, and that buffer
proc hold_link {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [next_link $net] flop repeaters
    if {$flop eq ""} { error "chain $chain has no hold buffer between flops past its hundredth" }
    set first [lindex $repeaters 0]
    if {[llength $flops] >= 100 && $first ne "" && [string match HB* [[$first getMaster] getName]]} {
      return [list $flops $first]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

switch $fault {
  macro_s {
    # A buffer macro turned to S
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  host_bus_wire {
    # A signal wire on the thirtieth host-bus track
    set m7 [[ord::get_db_tech] findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set track [lindex $tracks [expr {$::env(HOST_BUS_FIRST) + 30 * $::env(HOST_BUS_EVERY)}]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [[$block findBTerm rx_tvalid] getNet]]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $track 20000
    $encoder addPoint $track 40000
    $encoder end
  }
  broken_chain {
    # Chain 3 cut after its tenth flop
    set net [[$block findBTerm "scan_in\[3\]"] getNet]
    for {set step 0} {$step < 10} {incr step} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
      }
      set net [[$flop findITerm QN] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
    }
  }
  hold_buffer_open {
    # Chain 3 open at the output of a hold buffer between two flops (routed)
    lassign [hold_link $block 3] flops buffer
    puts "output of [$buffer getName] after [llength $flops] flops disconnected"
    [$buffer findITerm Y] disconnect
  }
  hold_buffer_moved {
    # Chain 5 with a hold buffer's input moved back by one flop, so that the chain forks there (routed)
    lassign [hold_link $block 5] flops buffer
    set input [$buffer findITerm A]
    set earlier [[lindex $flops end-1] findITerm QN]
    puts "input of [$buffer getName] moved from [[$input getNet] getName] to [[$earlier getNet] getName]"
    $input disconnect
    $input connect [$earlier getNet]
  }
  hold_buffer_inverts {
    # Chain 7 with a hold buffer between two flops turned into an inverter (routed)
    lassign [hold_link $block 7] flops buffer
    puts "[$buffer getName] after [llength $flops] flops turned into an inverter"
    if {![$buffer swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]]} { error "[$buffer getName] kept its master" }
  }
  slvt_logic {
    # Logic cells swapped to their SLVT twins until 36% of them are SLVT (routed). With the fillers counted as
    # well, the share would stay near 13%, far below 35%.
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
      if {[string match *_SL $name]} { incr slvt } else { lappend logic $inst }
    }
    set total [expr {$slvt + [llength $logic]}]
    set db [ord::get_db]
    foreach inst $logic {
      if {$slvt > 0.36 * $total} break
      set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
    }
    puts "$slvt of $total logic cells SLVT"
  }
  floorplan_record {
    # The floorplan's recorded cell area a tenth high, as if the core had been sized from another netlist (routed)
    set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
    $recorded setValue [expr {1.1 * [$recorded getValue]}]
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(FLOW_FAULT_OUT)
