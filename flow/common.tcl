# Shared loading and saving for the flow's stages
source build/flow/synth/settings.tcl
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_stage {stage} {
  read_libraries
  read_db build/flow/$stage/$stage.odb
}

proc write_stage {} {
  set stage $::env(FLOW_STAGE)
  write_db build/flow/$stage/$stage.odb
}

# Wire parasitics from placement, with the clock on M5 where the tree will run
proc set_placement_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc flow_metric {name value} {
  set file [open build/flow/$::env(FLOW_STAGE)/metrics.txt a]
  puts $file "$name $value"
  close $file
  puts "metric $name $value"
}
