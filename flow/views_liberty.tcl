# Timing model of the block in functional mode at one corner, from the stage's extracted parasitics
source build/flow/synth/settings.tcl
source flow/timing_views.tcl
set_thread_count $::env(VIEWS_THREADS)

# One corner per session: with several loaded, write_timing_model gives every view the slow clock-to-output
set stage $::env(VIEWS_STAGE)
set corner $::env(VIEWS_CORNER)
read_timing_views $corner
read_db build/flow/$stage/$stage.odb
read_spef build/flow/$stage/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name inr_slice $::env(VIEWS_MODEL)

# Port timing as signed off
# write_timing_model times the ports without the SDC's derates and counts the output load twice, so
# views_liberty.py puts these figures in its place: setup and hold at each input pin, with the clock edge at
# the clock pin, and the late and early clock-to-output at each output under the SDC's load.
set out [open $::env(VIEWS_PORTS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach transition {rise fall} {
    foreach delay {max min} {
      if {$input} {
        set paths [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      set path [lindex $paths 0]
      if {$path eq "" || [$path is_unconstrained] || [$path is_path_delay]} continue
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
      if {$input} {
        set data [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        set value [expr {$delay eq "max" ? $data + $margin - $latency : $margin + $latency - $data}]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      } else {
        set value $arrival
        set kind [expr {$delay eq "max" ? "late" : "early"}]
      }
      puts $out [join [list $name $kind $transition [get_name [$path target_clk]] [format %.5f $value]] \t]
    }
  }
}
close $out
