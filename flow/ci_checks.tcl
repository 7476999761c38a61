# CI gate on the globally placed database, one mode a session as sign-off reads it
source flow/common.tcl
read_stage gplace
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)
set report_dir build/flow/$::env(FLOW_STAGE)
set failures 0

# Constraints
# check_setup lists endpoints without a clocked check. Those that a set_max_delay bounds (the reset
# synchronizers) are timed, and what is left must be timed in the other mode: make compares the two lists.
read_sdc constraints/$mode.sdc
set_placement_parasitics

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, and would leave every gated
# register untimed in shift (sign-off times them). This session alone frees the gates' SE pins again.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"] }
}
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock > $report_dir/$mode.check_setup.txt
set file [open $report_dir/$mode.check_setup.txt]
set findings [string trim [join [lsearch -all -inline -not [split [read $file] \n] "*STA-1521*"] \n]]
close $file
puts "check_setup in $mode: [expr {$findings eq "" ? "clean" : $findings}]"
if {$findings ne ""} { incr failures }

check_setup -verbose -unconstrained_endpoints > $report_dir/$mode.unconstrained_all.txt
set file [open $report_dir/$mode.unconstrained_all.txt]
set listed [lmap line [split [read $file] \n] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
close $file

set untimed {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} { lappend untimed $name }
}
set file [open $report_dir/$mode.unconstrained.txt w]
puts -nonewline $file [join [lsort $untimed] \n]
if {[llength $untimed]} { puts $file "" }
close $file
puts "endpoints untimed in $mode: [llength $untimed]"

# Supplies
# Every supply pin of every cell and macro sits on its net, and each net's grid reaches its macros and taps.
if {$mode eq "func"} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend loose [$iterm getName]
      }
    }
  }
  puts "supply pins off their net: [llength $loose] [lrange $loose 0 4]"
  if {[llength $loose]} { incr failures }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/$net.grid.txt} message]} {
      puts "grid $net: $message"
      incr failures
    }
  }
}

puts "ci checks in $mode: $failures failures"
exit [expr {$failures ? 1 : 0}]
