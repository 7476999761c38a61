# A bad copy of the placed database, which the floorplan check must fail: FLOW_FAULT names the fault
source build/flow/synth/settings.tcl
read_db build/flow/gplace/gplace.odb
set block [ord::get_db_block]
set fault $::env(FLOW_FAULT)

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
  default {
    error "unknown fault $fault"
  }
}
write_db build/flow/check_faults/$fault.odb
