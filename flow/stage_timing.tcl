# Timing of a stage's database in one mode: setup at the slow corner, hold at the fast one, clock arrivals.
# FLOW_TIMING_DB names the stage. With FLOW_SPEF naming a folder, each corner reads its CORNER.spef from there;
# otherwise wires are estimated from placement.
source flow/common.tcl
source flow/timing_views.tcl
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_TIMING_DB)
set report_dir build/flow/$::env(FLOW_STAGE)
read_timing_views $::env(CORNERS)
read_db build/flow/$stage/$stage.odb

set ::clock_tree_built 1
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_SPEF)/$corner.spef
  }
  set parasitics "SPEF from $::env(FLOW_SPEF)"
} else {
  set_placement_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The SDC measures the mean clock arrival, so it is read once the parasitics are in
read_sdc constraints/$mode.sdc
puts "timing of $stage in $mode, $parasitics"

proc slack_summary {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set worst [expr {min($worst, [$path slack])}]
    set total [expr {$total + [$path slack]}]
  }
  set least ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    if {$least eq "" || [$path slack] < $least} { set least [$path slack] }
  }
  return [list [sta::time_sta_ui $least] [sta::time_sta_ui $total] [llength $paths]]
}

lassign [slack_summary max slow] setup_wns setup_tns setup_failing
lassign [slack_summary min fast] hold_wns hold_tns hold_failing
flow_metric ${mode}_setup_wns_slow_ps [format %.1f $setup_wns]
flow_metric ${mode}_setup_tns_slow_ps [format %.1f $setup_tns]
flow_metric ${mode}_setup_failing_slow $setup_failing
flow_metric ${mode}_hold_wns_fast_ps [format %.1f $hold_wns]
flow_metric ${mode}_hold_tns_fast_ps [format %.1f $hold_tns]
flow_metric ${mode}_hold_failing_fast $hold_failing
lassign [slack_summary min slow] hold_wns_slow
flow_metric ${mode}_hold_wns_slow_ps [format %.1f $hold_wns_slow]

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/$mode.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/$mode.hold.txt

# Clock arrivals at the registers, macros aside, as the SDC's mean arrival takes them
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# Registers on port paths, by their clock pins
set port_registers {}
set clock_ports [get_ports {core_clk cfg_clk}]
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} { dict set port_registers "[get_full_name [$pin instance]]/CLK" 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} { dict set port_registers "[get_full_name [$pin instance]]/CLK" 1 }
}
flow_metric ${mode}_port_registers [dict size $port_registers]

set file [open $report_dir/$mode.clocks.txt w]
dict for {clock pins} $latencies {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30)}]
  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]] }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst_port 0.0
    set worst_name ""
    set over 0
    dict for {name time} $times {
      if {![dict exists $port_registers $name]} continue
      set off [expr {abs($time - $mean)}]
      if {$off > $bar} { incr over }
      if {$off > $worst_port} {
        set worst_port $off
        set worst_name $name
      }
    }
    puts $file [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps (skew %.1f), port registers at most %.1f ps from the mean (%s), %d over %.1f ps" \
      $clock $corner [llength $values] $mean $low $high [expr {$high - $low}] $worst_port $worst_name $over $bar]
    flow_metric ${mode}_${clock}_${corner}_latency_ps [format %.1f $mean]
    flow_metric ${mode}_${clock}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]
    flow_metric ${mode}_${clock}_${corner}_port_skew_ps [format %.1f $worst_port]
    flow_metric ${mode}_${clock}_${corner}_port_registers_over $over
  }
}
close $file
