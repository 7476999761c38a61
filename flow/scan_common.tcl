# Scan chain helpers of the stitch at placement and the restitch on the tree

# Through buffers and inverters to the driving port or cell
proc chain_source {iterm} {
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
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

proc clock_domain {flop} {
  return [lindex [chain_source [$flop findITerm CLK]] 1]
}

# Synchronizers
# A first stage takes a reset pin, or a flop of the other clock, through buffers and inverters only, and
# feeds one flop of its own clock and nothing else (a captured data flop of the bridge feeds logic instead).
# That second stage follows it directly in the chain, so the first stage still feeds nothing but the second
# and never ends a chain.
proc sole_flop_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[sole_flop_load [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Output net of a scan flop
# SDFH has only QN, so every stage inverts the shifted data.
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}
