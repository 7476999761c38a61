# Share of flops whose clock comes from a clock port through a clock gate, buffers and inverters allowed
set check gated_share
source scripts/read_netlist.tcl

set limit 90.0
set clock_ports {core_clk cfg_clk}

# Walks back from a clock pin. Returns the port reached and whether a gate was passed, or the cell that
# drives the clock from logic.
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $gated] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list undriven [$net getName] $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list logic [$inst getName] $gated]
    }
  }
  return [list undriven "" $gated]
}

set flops 0
set gated_flops 0
set ungated {}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} continue
  incr flops
  lassign [clock_source [$inst findITerm CLK]] kind source gated
  if {$kind eq "port" && $source in $clock_ports} {
    if {$gated} {
      incr gated_flops
    } else {
      dict lappend ungated $source [$inst getName]
    }
  } else {
    dict lappend other "$kind $source" [$inst getName]
  }
}

if {$flops == 0} {
  puts "FAIL gated_share: no flops in $netlist"
  exit 1
}
dict for {port insts} $ungated {
  puts "ungated on $port: [llength $insts] flops ([join [lsort $insts] {, }])"
}
dict for {source insts} $other {
  puts "clock not from a clock port ($source): [llength $insts] flops, first [lindex $insts 0]"
}
set share [expr {100.0 * $gated_flops / $flops}]
puts [format "%s gated_share: %.1f%% of %d flops are behind clock gates (at least %.0f%%) in %s" \
  [expr {$share >= $limit ? "PASS" : "FAIL"}] $share $flops $limit [file tail $netlist]]
exit [expr {$share >= $limit ? 0 : 1}]
