# Slew at every clock-tree pin of a routed inr_slice, one corner and one mode a session; exits 1 on any pin over.
# FLOW_CHECK_DB is the database, FLOW_CHECK_SPEF its SPEF for this corner, FLOW_CORNER slow, typical or fast,
# FLOW_MODE func or shift. Limits: the Liberty and SDC slew limits at every corner, and 60 ps at the registers'
# and macros' clock pins at the typical and slow corners.
source build/flow/synth/settings.tcl
source flow/timing_views.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set register_limit 60.0
foreach file [corner_libraries $corner] { read_liberty [timing_view $file] }
read_db $::env(FLOW_CHECK_DB)
read_spef $::env(FLOW_CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Clock-tree pins: from each clock port through buffers, inverters and clock gates to the sinks
set block [ord::get_db_block]
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} { lappend pins {*}[tree_pins [$output getNet]] }
  }
  return $pins
}

set failures 0
set report [open [file dirname $::env(FLOW_CHECK_DB)]/clock_slew_${mode}_$corner.txt w]
foreach clock {core_clk cfg_clk} {
  set pins [tree_pins [[$block findBTerm $clock] getNet]]
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set worst_sink_pin ""
  set over {}
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }

    # Register and macro clock pins: nothing is driven from them
    set sink [expr {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]}]
    if {$sink && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    if {$sink && $corner in {typical slow} && $slew > $register_limit} {
      lappend over [format "%s %.1f ps, over %.1f ps" $name $slew $register_limit]
    }
  }
  puts $report [format "%s %s %s: %d pins, worst %.1f ps (%s), worst sink %.1f ps (%s)" $mode $corner $clock \
    [llength $pins] $worst $worst_pin $worst_sink $worst_sink_pin]
  foreach line $over { puts $report "  $line" }
  set status [expr {[llength $over] ? "FAIL" : "PASS"}]
  puts [format "%s clock_slew %s %s %s: worst sink %.1f ps at %s, %d sinks over %.0f ps, worst tree pin %.1f ps" \
    $status $mode $corner $clock $worst_sink $worst_sink_pin [llength $over] $register_limit $worst $worst_pin]
  if {[llength $over]} { incr failures }
}

# The Liberty and SDC limits, on the clock-tree pins only
report_check_types -max_slew -violators > [file dirname $::env(FLOW_CHECK_DB)]/slew_violators_${mode}_$corner.txt
set file [open [file dirname $::env(FLOW_CHECK_DB)]/slew_violators_${mode}_$corner.txt]
set violators [read $file]
close $file
set tree_names {}
foreach clock {core_clk cfg_clk} {
  foreach iterm [tree_pins [[$block findBTerm $clock] getNet]] {
    dict set tree_names [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}
set limited {}
foreach line [split $violators \n] {
  set name [lindex $line 0]
  if {[dict exists $tree_names $name] && [string match *VIOLATED* $line]} { lappend limited $line }
}
puts $report "Liberty and SDC slew limits: [llength $limited] clock-tree pins over"
foreach line $limited { puts $report "  $line" }
close $report
puts [format "%s slew_limits %s %s: %d clock-tree pins over their Liberty or SDC limit" \
  [expr {[llength $limited] ? "FAIL" : "PASS"}] $mode $corner [llength $limited]]
if {[llength $limited]} { incr failures }

exit [expr {$failures ? 1 : 0}]
