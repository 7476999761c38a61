# Setup at the slow corner: WNS, TNS, and the failing and nearly failing paths gathered by the units they join
set stage_dir build/flow/$::env(FLOW_STAGE)

# The unit of a pin is its instance's path up to the last level, without bit indices
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set instance [get_full_name [$pin instance]]
  set levels [split [regsub -all {\\?\[\d+\\?\]} $instance {[]}] .]
  return [join [lrange $levels 0 end-1] .]
}

# Endpoints by start and end unit: count, worst slack, worst start and end
proc path_groups {paths} {
  set groups {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 [$path slack] [get_full_name $start] [get_full_name $end]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  return $groups
}

proc write_groups {file title groups} {
  puts $file "\n$title"
  puts $file [format "%-9s %-9s %s" endpoints "worst ps" "start unit -> end unit (worst start, worst end)"]
  foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    lassign $value count slack start end
    puts $file [format "%-9d %-9.1f %s\n                    (%s, %s)" $count [sta::time_sta_ui $slack] $key $start $end]
  }
}

set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]
set failing_count [llength $failing]
set wns 0.0
set tns 0.0
foreach path $failing {
  set wns [expr {min($wns, [$path slack])}]
  set tns [expr {$tns + [$path slack]}]
}

# Path ends last only until the next search, so each list is gathered at once
set failing_groups [path_groups $failing]

# Within 5% of the core_clk period
set margin [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set near [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_min 0 -slack_max $margin -sort_by_slack]
set near_count [llength $near]
set near_groups [path_groups $near]

set report [open $stage_dir/timing.txt w]
puts $report [format "setup at slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d more within %.1f ps" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $failing_count $near_count $margin]
write_groups $report "Failing" $failing_groups
write_groups $report "Within 5% of the period" $near_groups
close $report

flow_metric setup_wns_slow_ps [format %.1f [sta::time_sta_ui $wns]]
flow_metric setup_tns_slow_ps [format %.1f [sta::time_sta_ui $tns]]
flow_metric setup_failing_endpoints $failing_count
flow_metric setup_near_endpoints $near_count

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -format full_clock > $stage_dir/worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $stage_dir/worst_hold.txt
