# Bad copies of a database for the checks' failure runs: CHECK_FAULT names the fault, CHECK_NETLIST the source
read_db $::env(CHECK_NETLIST)
set block [ord::get_db_block]
set fault $::env(CHECK_FAULT)

# Flop on the scan chain after the given net
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  error "the chain ends at [$net getName]"
}

proc chain_flop {chain index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $index} {incr step} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

switch $fault {
  ungated {
    # every clock gate bypassed: its loads move to its input clock
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set gated [[$inst findITerm GCLK] getNet]
      set clock [[$inst findITerm CLK] getNet]
      foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock
      }
    }
  }
  broken_chain {
    # the 100th flop of chain 3 loses its scan input
    [[chain_flop 3 100] findITerm SI] disconnect
  }
  short_chain {
    # the 101st flop of chain 3 takes the 100th flop's scan input, so the 100th drops out
    set skipped [chain_flop 3 100]
    set next [chain_flop 3 101]
    set net [[$skipped findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $net
  }
  buffer_bit {
    # one buffer macro writes bit 31 of its lower element also into bit 30
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} break
    }
    set sign [[$inst findITerm {wdata_in[31]}] getNet]
    [$inst findITerm {wdata_in[30]}] disconnect
    [$inst findITerm {wdata_in[30]}] connect $sign
    puts "buffer_bit: [$inst getName] wdata_in\[30\] now on [$sign getName]"
  }
  slvt {
    # every LVT and RVT cell swapped to its SLVT twin
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [$db findMaster ${stem}SL]
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(CHECK_FAULT_DB)
