# Clock arrival at the registers and macros of one corner, the tree paths behind its skew and what the skew costs
source flow/common.tcl
source flow/timing_views.tcl
suppress_message STA 1212
suppress_message STA 1010

set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set spef_dir [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set stage [file rootname [file tail $database]]
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
set corner_names {slow SS typical TT fast FF}
if {![dict exists $corner_names $corner]} { error "CLOCK_CORNER is $corner, not slow, typical or fast" }

# Views and parasitics
# One corner a session, since with several corners loaded the helper's arrivals can mix them.
read_timing_views $corner
read_db $database
if {$spef_dir eq "global"} {
  # Global routing's wires, for a database saved after global routing
  set_placement_parasitics
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} elseif {$spef_dir ne ""} {
  set spef $spef_dir/$corner.spef
  if {![file exists $spef]} { error "no SPEF $spef" }
  read_spef -corner $corner $spef
  set parasitics "extracted ($spef)"
} else {
  set_placement_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set report [open $out_dir/clock_${stage}_$corner.txt w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
}
proc ps {seconds} { return [expr {$seconds * 1e12}] }

say "clock arrival of $stage ($database), $mode mode, $corner corner ([dict get $corner_names $corner])"
say "parasitics: $parasitics"
say "arrival: midway between early and late latency of the active edge, as the SDC's helper for port budgets takes it"

# Tree paths
# The cells from the clock port down to a sink's clock pin, through buffers, inverters and clock gates
proc tree_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set cells [linsert $cells 0 $driver]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock path of [[$iterm getInst] getName] passes $master [$driver getName]"
    }
  }
  return $cells
}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return gate }
  foreach {pattern kind} {clkbuf_skew_* skew clkbuf_macro_* macro delaybuf_* delay clkdelay_* delay clkbuf_regs_* regs clkbuf_* tree} {
    if {[string match $pattern $name]} { return $kind }
  }
  return other
}

proc midway {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] != 1} { error "$pin_name: [dict size $times] clocks arrive" }
  return [ps [lindex [dict values [lindex [dict values $times] 0]] 0]]
}

proc output_pin {inst} {
  set master [[$inst getMaster] getName]
  return "[$inst getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]"
}

# Registers, macros aside, as the SDC's helper measures them
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk cfg_clk} {
  if {![dict exists $latencies $clock]} { error "$clock reaches no register" }
}

# Sinks by clock and pin: arrival, gates above, tree cells, flop or macro
set sinks {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} { error "[get_full_name $pin]: arrivals at [dict size $corners] corners" }
    set name [get_full_name $pin]
    set cells [tree_cells [sta::sta_to_db_pin $pin]]
    set gates [llength [lmap cell $cells { if {[cell_kind $cell] ne "gate"} continue; set cell }]]
    dict set sinks $clock $name [list [ps [lindex [dict values $corners] 0]] $gates $cells flop]
  }
}

# Macro clock pins, each from its own pin
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name [get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $times] != 1} { error "$name: [dict size $times] clocks arrive" }
    set clock [lindex [dict keys $times] 0]
    set cells [tree_cells $iterm]
    set gates [llength [lmap cell $cells { if {[cell_kind $cell] ne "gate"} continue; set cell }]]
    dict set sinks $clock $name [list [ps [lindex [dict values [dict get $times $clock]] 0]] $gates $cells macro]
    incr macro_count
  }
}
if {$macro_count == 0} { error "no macro clock pin found" }

# Port registers
# Registers with a timing path from a data input or to an output. Clocks, resets and scan_en are no data ports.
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

# The header-check registers of rx_ingress, which the tree stage clocks late on purpose
set header_names {rx_tready drain_wait e0_valid e0_hold expect_header first_pending}
set header_registers {}
foreach name $header_names {
  set found [lmap pin [dict keys [dict get $sinks core_clk]] {
    if {![string match "u_rx_ingress.${name}\$*/CLK" $pin]} continue
    set pin
  }]
  if {[llength $found] != 1} { error "u_rx_ingress.$name: [llength $found] registers found" }
  lappend header_registers [lindex $found 0]
}

# Group statistics: count, min, mean, max, spread, mean against the flop mean, farthest from the flop mean
proc group_line {label pins clock reference} {
  if {![llength $pins]} { return [format "  %-34s %5d" $label 0] }
  set times [lmap pin $pins { lindex [dict get $::sinks $clock $pin] 0 }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set far 0.0
  set far_pin ""
  foreach pin $pins time $times {
    if {abs($time - $reference) > abs($far)} {
      set far [expr {$time - $reference}]
      set far_pin $pin
    }
  }
  return [format "  %-34s %5d %7.1f %7.1f %7.1f %7.1f %+8.1f %+8.1f  %s" $label [llength $pins] $low $mean $high \
    [expr {$high - $low}] [expr {$mean - $reference}] $far [string map {\\ ""} $far_pin]]
}

set tsv [open $out_dir/clock_${stage}_$corner.tsv w]
puts $tsv "clock\tpin\tkind\tarrival_ps\tgates\tport\theader\tcells"
set means {}
dict for {clock pins} $sinks {
  set flops [lmap pin [dict keys $pins] { if {[lindex [dict get $pins $pin] 3] ne "flop"} continue; set pin }]
  set macros [lmap pin [dict keys $pins] { if {[lindex [dict get $pins $pin] 3] ne "macro"} continue; set pin }]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops { lindex [dict get $pins $pin] 0 }]] / [llength $flops]}]
  dict set means $clock $mean
  set ports [lmap pin $flops { if {![dict exists $::port_registers [file dirname $pin]]} continue; set pin }]
  set header [lmap pin $ports { if {$pin ni $header_registers} continue; set pin }]
  set other_ports [lmap pin $ports { if {$pin in $header_registers} continue; set pin }]
  if {$clock eq "core_clk" && [llength $header] != [llength $header_registers]} {
    error "[expr {[llength $header_registers] - [llength $header]}] header-check registers are not port registers"
  }
  say
  say [format "%s at %s: flop mean %.1f ps (macros left out), flop skew %.1f ps" $clock $corner $mean \
    [expr {[tcl::mathfunc::max {*}[lmap pin $flops { lindex [dict get $pins $pin] 0 }]] -
           [tcl::mathfunc::min {*}[lmap pin $flops { lindex [dict get $pins $pin] 0 }]]}]]
  say [format "  %-34s %5s %7s %7s %7s %7s %8s %8s  %s" group sinks min mean max spread "vs mean" farthest "farthest sink"]
  say [group_line "all flops" $flops $clock $mean]
  say [group_line "port registers" $ports $clock $mean]
  if {$clock eq "core_clk"} {
    say [group_line "  header-check registers" $header $clock $mean]
    say [group_line "  other port registers" $other_ports $clock $mean]
  }
  set levels {}
  foreach pin $flops { dict lappend levels [lindex [dict get $pins $pin] 1] $pin }
  foreach level [lsort -integer [dict keys $levels]] {
    set label [lindex {"ungated" "behind one gate" "behind two gates"} $level]
    if {$label eq ""} { set label "behind $level gates" }
    say [group_line $label [dict get $levels $level] $clock $mean]
  }
  if {[llength $macros]} {
    say [group_line "macro clock pins" $macros $clock $mean]
  }

  foreach pin [dict keys $pins] {
    lassign [dict get $pins $pin] time gates cells kind
    puts $tsv [join [list $clock [string map {\\ ""} $pin] $kind [format %.2f $time] $gates \
      [expr {[dict exists $::port_registers [file dirname $pin]] ? 1 : 0}] [expr {$pin in $header_registers}] \
      [join [lmap cell $cells { $cell getName }] " "]] \t]
  }
}
close $tsv

# Header-check registers one by one
set mean [dict get $means core_clk]
say
say "header-check registers of rx_ingress against the core_clk flop mean:"
foreach pin $header_registers {
  lassign [dict get $sinks core_clk $pin] time gates cells
  set skew_buffers [lmap cell $cells { if {[cell_kind $cell] ne "skew"} continue; [$cell getMaster] getName }]
  say [format "  %-44s %7.1f ps  %+6.1f ps  %s" [file dirname $pin] $time [expr {$time - $mean}] \
    [expr {[llength $skew_buffers] ? "behind [join $skew_buffers {, }]" : "no skew buffer"}]]
}

# Subtrees by the gates above them
# Every flop is counted under the chain of clock gates above it; the chains are ranked by mean arrival.
dict for {clock pins} $sinks {
  set subtrees {}
  dict for {pin entry} $pins {
    lassign $entry time gates cells kind
    if {$kind ne "flop"} continue
    set chain [lmap cell $cells { if {[cell_kind $cell] ne "gate"} continue; string map {\\ "" .u_icg ""} [$cell getName] }]
    set delays [llength [lmap cell $cells { if {[cell_kind $cell] ne "delay"} continue; set cell }]]
    dict lappend subtrees [expr {[llength $chain] ? [join $chain " > "] : "(ungated)"}] [list $time $delays]
  }
  set ranked {}
  dict for {chain entries} $subtrees {
    set times [lmap entry $entries { lindex $entry 0 }]
    set delays [lmap entry $entries { lindex $entry 1 }]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $chain]
  }
  set ranked [lsort -real -index 0 $ranked]
  set shown [expr {$clock eq "core_clk" ? 8 : 3}]
  say
  say "$clock subtrees by the clock gates above their flops, earliest and latest $shown of [llength $ranked]:"
  say [format "  %7s %7s %7s %5s %6s  %s" min mean max flops delays gates]
  set count [llength $ranked]
  for {set index 0} {$index < $count} {incr index} {
    if {$index >= $shown && $index < $count - $shown} {
      if {$index == $shown} { say "  ..." }
      continue
    }
    lassign [lindex $ranked $index] mean low high flops fewest most chain
    say [format "  %7.1f %7.1f %7.1f %5d %6s  %s" $low $mean $high $flops \
      [expr {$fewest == $most ? $fewest : "$fewest-$most"}] $chain]
  }

  # Clock path cells by gate level
  set by_level {}
  dict for {pin entry} $pins {
    lassign $entry time gates cells kind
    if {$kind ne "flop"} continue
    set counts {tree 0 regs 0 delay 0 gate 0 skew 0 macro 0 other 0}
    foreach cell $cells { dict incr counts [cell_kind $cell] }
    dict lappend by_level $gates $counts
  }
  say "$clock cells on the clock path of a flop, mean by gate level (tree: the builder's buffers, delay: delay buffers and cells):"
  foreach level [lsort -integer [dict keys $by_level]] {
    set entries [dict get $by_level $level]
    set line [format "  %d gates, %4d flops:" $level [llength $entries]]
    foreach kind {tree regs delay skew} {
      set total 0
      foreach counts $entries { incr total [dict get $counts $kind] }
      append line [format "  %s %.1f" $kind [expr {double($total) / [llength $entries]}]]
    }
    say $line
  }
}

# Tree paths of the extreme sinks
# Each cell's output, with the midway arrival there and the step from the cell before.
proc show_path {clock pin} {
  lassign [dict get $::sinks $clock $pin] time gates cells kind
  say [format "  %s (%s, %.1f ps)" [string map {\\ ""} $pin] $kind $time]
  set before 0.0
  foreach cell $cells {
    set at [midway [output_pin $cell]]
    say [format "    %7.1f %+6.1f  %-6s %-22s %s" $at [expr {$at - $before}] [cell_kind $cell] \
      [string map {_ASAP7_75t_L "" _ASAP7_75t_R ""} [[$cell getMaster] getName]] [string map {\\ ""} [$cell getName]]]
    set before $at
  }
  say [format "    %7.1f %+6.1f  clock pin" $time [expr {$time - $before}]]
}

dict for {clock pins} $sinks {
  set ranked {}
  set macro_ranked {}
  dict for {pin entry} $pins {
    if {[lindex $entry 3] eq "flop"} {
      lappend ranked [list [lindex $entry 0] $pin]
    } else {
      lappend macro_ranked [list [lindex $entry 0] $pin]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  say
  say "$clock earliest and latest flops:"
  foreach entry [concat [lrange $ranked 0 4] [list {}] [lrange $ranked end-4 end]] {
    if {![llength $entry]} { say "  ..."; continue }
    lassign $entry time pin
    say [format "  %7.1f  %s" $time [string map {\\ ""} $pin]]
  }
  say "$clock tree path of the earliest flop:"
  show_path $clock [lindex $ranked 0 1]
  say "$clock tree path of the latest flop:"
  show_path $clock [lindex $ranked end 1]
  if {[llength $macro_ranked]} {
    set macro_ranked [lsort -real -index 0 $macro_ranked]
    say "$clock tree paths of the earliest and latest macro clock pins:"
    show_path $clock [lindex $macro_ranked 0 1]
    show_path $clock [lindex $macro_ranked end 1]
  }
}

# Launch and capture sinks of a timing path
# A flop launches and captures at its CLK pin, a macro at its clock pins (each macro's pins share one net).
set macro_clock_pin {}
dict for {clock pins} $sinks {
  dict for {pin entry} $pins {
    if {[lindex $entry 3] eq "macro"} { dict set macro_clock_pin [file dirname $pin] [list $clock $pin] }
  }
}
proc sink_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [get_full_name [$pin instance]]
  if {[dict exists $::macro_clock_pin $inst]} { return [dict get $::macro_clock_pin $inst] }
  dict for {clock pins} $::sinks {
    if {[dict exists $pins $inst/CLK]} { return [list $clock $inst/CLK] }
  }
  return ""
}
proc sink_time {sink} { return [lindex [dict get $::sinks {*}$sink] 0] }

proc sink_group {sink} {
  lassign $sink clock pin
  lassign [dict get $::sinks $clock $pin] time gates cells kind
  if {$kind eq "macro"} { return macro }
  if {$pin in $::header_registers} { return header }
  return [lindex {ungated 1-gate 2-gate} $gates]
}

# A path as {slack endpoint launch capture pin}, read at once, since the timer frees its paths at the next search
proc path_record {path} {
  set end_pin [get_property $path endpoint]
  set capture [sink_of $end_pin]
  set pin [expr {$capture eq "" ? "port" : [lindex $capture 1] ne "[get_full_name [$end_pin instance]]/CLK" ? "macro" :
                 [get_full_name [$end_pin port]]}]
  return [list [ps [$path slack]] [string map {\\ ""} [get_full_name $end_pin]] [sink_of [get_property $path startpoint]] \
    $capture $pin]
}

# Setup paths and their skew
# The worst path of every register endpoint at this corner, by launch and capture group. A negative skew
# (capture before launch) costs setup, a positive one lends it.
set setup_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lassign [path_record $path] slack endpoint launch capture pin
  if {$launch eq "" || $capture eq "" || [lindex $launch 0] ne [lindex $capture 0]} continue
  lappend setup_rows [list $slack [expr {[sink_time $capture] - [sink_time $launch]}] \
    "[sink_group $launch] to [sink_group $capture][expr {$pin in {D SI} ? ", $pin" : ""}]" \
    [string map {\\ ""} [lindex $launch 1]] $endpoint]
}
set setup_rows [lsort -real -index 0 $setup_rows]
set by_pair {}
foreach row $setup_rows {
  lassign $row slack skew pair
  dict lappend by_pair $pair [list $slack $skew]
}
say
say "setup at $corner, worst path of each register endpoint, by launch and capture group (skew: capture less launch):"
say [format "  %-26s %9s %8s %9s %9s %10s" "launch to capture, pin" endpoints worst "under 50" "under 100" "mean skew"]
foreach pair [lsort [dict keys $by_pair]] {
  set entries [dict get $by_pair $pair]
  set slacks [lmap entry $entries { lindex $entry 0 }]
  set skews [lmap entry $entries { lindex $entry 1 }]
  say [format "  %-26s %9d %8.1f %9d %9d %+10.1f" $pair [llength $entries] [tcl::mathfunc::min {*}$slacks] \
    [llength [lmap slack $slacks { if {$slack >= 50} continue; set slack }]] \
    [llength [lmap slack $slacks { if {$slack >= 100} continue; set slack }]] \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
}
say [format "  %8s %8s  %-22s %s" slack skew groups "launch > endpoint"]
foreach row [lrange $setup_rows 0 7] {
  lassign $row slack skew pair launch endpoint
  say [format "  %8.1f %+8.1f  %-22s %s > %s" $slack $skew $pair $launch $endpoint]
}

# Hold buffers and the skew of their paths
# Hold repair in the tree, routing and ECO stages sees scan_en free, so the shift paths into SI count here too. Each
# hold buffer is charged to the worst hold path through it at this corner, whose skew is its capture arrival
# less its launch arrival: a positive skew asks for more hold delay.
unset_case_analysis [get_ports scan_en]
set hold_buffers [lmap inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  set inst
}]
set buffer_delays {}
set untimed_buffers 0
foreach buffer $hold_buffers {
  set name [$buffer getName]
  set input [get_property [get_pins $name/A] arrival_min_rise]
  set output [get_property [get_pins $name/Y] arrival_min_rise]
  if {![string is double -strict $input] || ![string is double -strict $output] || abs($input) > 1e6 || abs($output) > 1e6} {
    incr untimed_buffers
    continue
  }
  lappend buffer_delays [expr {$output - $input}]
}
set buffer_delay [expr {[llength $buffer_delays] ? [tcl::mathop::+ {*}$buffer_delays] / [llength $buffer_delays] : 0.0}]

# Worst hold path of every endpoint, then one search through each buffer that none of them passes
set buffer_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set record ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {![string match hold*/Y $name]} continue
    set buffer [file dirname $name]
    if {$record eq ""} { set record [path_record $path] }
    if {![dict exists $buffer_paths $buffer] || [lindex [dict get $buffer_paths $buffer] 0] > [lindex $record 0]} {
      dict set buffer_paths $buffer $record
    }
  }
}
set searched 0
foreach buffer $hold_buffers {
  set name [$buffer getName]
  if {[dict exists $buffer_paths $name]} continue
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} { error "hold buffer $name lies on no hold path" }
  dict set buffer_paths $name [path_record $path]
  incr searched
}

set bins {-1e9 -20 0 20 40 60 1e9}
set bin_labels {"below -20" "-20 to 0" "0 to 20" "20 to 40" "40 to 60" "60 and over"}
set binned {}
set pairs {}
set endpoints {}
set endpoint_count {}
dict for {buffer record} $buffer_paths {
  lassign $record slack endpoint launch capture pin
  set pin_label [expr {$pin in {D SI} ? ", $pin" : ""}]
  if {$launch eq "" || $capture eq ""} {
    set skew ""
    set from [expr {$launch eq "" ? "port" : [sink_group $launch]}]
    set pair "$from to [expr {$capture eq "" ? "port" : [sink_group $capture]}]$pin_label"
    set label "port path"
  } else {
    set skew [expr {[sink_time $capture] - [sink_time $launch]}]
    set pair "[sink_group $launch] to [sink_group $capture]$pin_label"
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] label_text $bin_labels {
      if {$skew >= $low && $skew < $high} { set label $label_text }
    }
  }
  dict set endpoints $endpoint [list $skew $label $pair]
  dict incr endpoint_count $endpoint
  dict incr binned "$label buffers"
  dict incr pairs "$pair buffers"
}
set skew_buffers 0
dict for {endpoint entry} $endpoints {
  lassign $entry skew label pair
  dict incr binned "$label endpoints"
  dict incr pairs "$pair endpoints"
  if {$skew ne ""} {
    dict lappend pairs "$pair skews" $skew
    if {$skew > 0 && $buffer_delay > 0} {
      incr skew_buffers [expr {min([dict get $endpoint_count $endpoint], int($skew / $buffer_delay))}]
    }
  }
}
say
say [format "hold buffers at %s: %d, %.1f ps each on average, on the worst hold paths of %d endpoints (%d by a search of their own)" \
  $corner [llength $hold_buffers] $buffer_delay [dict size $endpoints] $searched]
# OpenSTA's arrival properties read INF at the input pins of a few buffers on receive-data port paths, whose
# hold paths report_checks times all the same; they stay out of the average delay only.
if {$untimed_buffers} {
  say "  $untimed_buffers hold buffers read no arrival property at this corner and are left out of the average delay"
}
say "by the skew of the worst hold path through them (capture less launch arrival):"
say [format "  %-14s %9s %8s" "skew, ps" endpoints buffers]
foreach label [concat $bin_labels [list "port path"]] {
  if {![dict exists $binned "$label endpoints"]} continue
  say [format "  %-14s %9d %8d" $label [dict get $binned "$label endpoints"] [dict get $binned "$label buffers"]]
}
say "by launch and capture group:"
say [format "  %-26s %9s %8s %10s" "launch to capture, pin" endpoints buffers "mean skew"]
foreach key [lsort [dict keys $pairs "* endpoints"]] {
  set pair [string range $key 0 end-10]
  set skews [expr {[dict exists $pairs "$pair skews"] ? [dict get $pairs "$pair skews"] : {}}]
  say [format "  %-26s %9d %8d %10s" $pair [dict get $pairs "$pair endpoints"] [dict get $pairs "$pair buffers"] \
    [expr {[llength $skews] ? [format %+.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]]
}
say [format "buffers that the positive skew alone accounts for (skew over %.1f ps, capped at each endpoint's count): %d" \
  $buffer_delay $skew_buffers]
set_case_analysis 0 [get_ports scan_en]

# Beside another stage
# With CLOCK_BESIDE naming the sink table of another run at this corner, the groups and the port registers are
# shown for both, each against its own flop mean.
if {[info exists ::env(CLOCK_BESIDE)] && $::env(CLOCK_BESIDE) ne ""} {
  set file [open $::env(CLOCK_BESIDE)]
  set header_line [gets $file]
  if {$header_line ne "clock\tpin\tkind\tarrival_ps\tgates\tport\theader\tcells"} {
    error "$::env(CLOCK_BESIDE) is no sink table of this script"
  }
  set other {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] clock pin kind time gates port header
    dict set other $clock $pin [list $time $gates $kind $port $header]
  }
  close $file
  if {![regexp {^clock_(.+)_[a-z]+$} [file rootname [file tail $::env(CLOCK_BESIDE)]] -> other_stage]} {
    set other_stage [file tail $::env(CLOCK_BESIDE)]
  }

  # Both tables as {clock {pin {time gates kind port header}}}, names without escapes
  set this {}
  dict for {clock pins} $sinks {
    dict for {pin entry} $pins {
      lassign $entry time gates cells kind
      set plain [string map {\\ ""} $pin]
      dict set this $clock $plain [list $time $gates $kind \
        [expr {[dict exists $port_registers [file dirname $pin]] ? 1 : 0}] [expr {$pin in $header_registers}]]
    }
  }

  proc table_mean {table clock} {
    set times [lmap entry [dict values [dict get $table $clock]] {
      if {[lindex $entry 2] ne "flop"} continue
      lindex $entry 0
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  proc table_group {table clock test} {
    set times {}
    dict for {pin entry} [dict get $table $clock] {
      lassign $entry time gates kind port header
      if {[expr $test]} { lappend times $time }
    }
    if {![llength $times]} { return "     0" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%5d %7.1f %7.1f %7.1f %7.1f" [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  say
  say "$other_stage beside $stage at $corner ($other_stage from $::env(CLOCK_BESIDE)):"
  set tests {
    "all flops" {$kind eq "flop"}
    "port registers" {$kind eq "flop" && $port}
    "  header-check registers" {$kind eq "flop" && $header}
    "  other port registers" {$kind eq "flop" && $port && !$header}
    "ungated" {$kind eq "flop" && $gates == 0}
    "behind one gate" {$kind eq "flop" && $gates == 1}
    "behind two gates" {$kind eq "flop" && $gates == 2}
    "macro clock pins" {$kind eq "macro"}
  }
  foreach clock {core_clk cfg_clk} {
    if {![dict exists $other $clock]} { error "$::env(CLOCK_BESIDE) has no $clock sinks" }
    say [format "  %-26s | %-37s | %-37s" $clock "$other_stage: sinks min mean max spread" \
      "$stage: sinks min mean max spread"]
    foreach {label test} $tests {
      if {$label eq "macro clock pins" && $clock ne "core_clk"} continue
      if {[string match "  *" $label] && $clock ne "core_clk"} continue
      say [format "  %-26s | %-37s | %-37s" $label [table_group $other $clock $test] [table_group $this $clock $test]]
    }
  }

  # Port registers against each stage's own mean
  set missing 0
  set rows {}
  foreach clock {core_clk cfg_clk} {
    set other_mean [table_mean $other $clock]
    set this_mean [table_mean $this $clock]
    dict for {pin entry} [dict get $this $clock] {
      lassign $entry time gates kind port header
      if {!$port} continue
      if {![dict exists $other $clock $pin]} { incr missing; continue }
      set before [expr {[lindex [dict get $other $clock $pin] 0] - $other_mean}]
      set after [expr {$time - $this_mean}]
      lappend rows [list $clock $pin $before $after [expr {$after - $before}] $header]
    }
  }
  if {$missing} { error "$missing port registers of $stage are missing from $::env(CLOCK_BESIDE)" }
  foreach clock {core_clk cfg_clk} {
    set own [lmap row $rows { if {[lindex $row 0] ne $clock} continue; set row }]
    set moves [lmap row $own { lindex $row 4 }]
    set before_far [tcl::mathfunc::max {*}[lmap row $own { expr {abs([lindex $row 2])} }]]
    set after_far [tcl::mathfunc::max {*}[lmap row $own { expr {abs([lindex $row 3])} }]]
    say [format "  %s port registers from the flop mean: at most %.1f ps at %s, %.1f ps at %s; moved %+.1f on average, %+.1f to %+.1f" \
      $clock $before_far $other_stage $after_far $stage [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] \
      [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
  }
  say [format "  %-56s %9s %9s %8s" "port register (header-check ones and the ten farthest)" $other_stage $stage moved]
  set shown [lmap row $rows { if {![lindex $row 5]} continue; set row }]
  set farthest [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3]) ? 1 : 0}
  }}} [lmap row $rows { if {[lindex $row 5]} continue; set row }]]
  foreach row [concat $shown [lrange $farthest 0 9]] {
    lassign $row clock pin before after moved
    say [format "  %-56s %+9.1f %+9.1f %+8.1f" [file dirname $pin] $before $after $moved]
  }
}
# Clock power
# The tree's own estimate: clock nets at their clock's rate with every gate open, data at 10% activity
set_power_activity -global -activity 0.1
set power_file $out_dir/power_${stage}_$corner.txt
report_power > $power_file
set clock_power ""
foreach line [split [read [set power_channel [open $power_file]]] \n] {
  if {[lindex $line 0] eq "Clock"} { set clock_power [lindex $line 4] }
}
close $power_channel
if {![string is double -strict $clock_power]} { error "no Clock group in $power_file" }
say
say [format "clock group power at %s, every gate open, data at 10%% activity: %.3f mW" $corner [expr {$clock_power * 1e3}]]
close $report
