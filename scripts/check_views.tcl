# OpenROAD sessions of the views check; check_views.py runs them and judges what they write
source build/flow/synth/settings.tcl
source flow/timing_views.tcl
set_thread_count $::env(VIEWS_THREADS)
set session $::env(VIEWS_SESSION)
set out [open $::env(VIEWS_OUT).part w]

proc microns {value} { return [expr {$value / 1000.0}] }

# Port timing, one line per port, kind and transition, in ps
# Every figure is taken at the block's pins with the clock edge at its clock pin, so that the block's own
# timing and the timing model give the same numbers: setup and hold as the model's constraints, clock to
# output at the output port. The port's arrival, slew and required time go with them for the parent's SDC.
proc port_timing {out} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_en)$} $name]} continue
    lappend ports $port
  }
  foreach port $ports {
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
        if {$path eq "" || [$path is_unconstrained]} {
          set net [[[ord::get_db_block] findBTerm $name] getNet]
          set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
          puts $out [join [list $name $delay $transition none [expr {$input ? $loads : "output"}]] \t]
          continue
        }
        set clock [get_name [$path target_clk]]
        set slack [sta::time_sta_ui [$path slack]]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set required [sta::time_sta_ui [$path data_required_time]]
        if {$input} {
          set start [lindex [get_property $path points] 0]
          set port_arrival [get_property $start arrival]
          set port_slew [get_property $port slew_${delay}_$transition]
          set data [expr {$arrival - $port_arrival}]
          set latency [sta::time_sta_ui [$path target_clk_delay]]
          set margin [sta::time_sta_ui [$path margin]]
          set constraint [expr {$delay eq "max" ? $data + $margin - $latency : $margin + $latency - $data}]
          set kind [expr {$delay eq "max" ? "setup" : "hold"}]
          puts $out [join [list $name $delay $transition $clock $kind [format %.3f $constraint] [format %.3f $slack] \
            [format %.3f $port_arrival] [format %.3f $port_slew]] \t]
        } else {
          puts $out [join [list $name $delay $transition $clock clock_to_output [format %.3f $arrival] [format %.3f $slack] \
            [format %.3f $required]] \t]
        }
      }
    }
  }
}

# Block: its own netlist, SPEF and SDC from the views, at one corner
if {$session eq "block"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_timing_views $::env(VIEWS_FLOW_CORNER)
  read_verilog $::env(VIEWS_NETLIST)
  link_design inr_slice
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  puts $out "instances\t[llength [get_cells *]]"
  # Drivers without parasitics, of which only those with a load count
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set listed [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  set partial [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$listed < 0 || $partial < 0} {
    error "cannot read the parasitic annotation report"
  }
  regexp {(\d+)} [lindex $annotation $partial] -> partially
  set block [ord::get_db_block]
  set loaded 0
  foreach name [lrange $annotation [expr {$listed + 1}] [expr {$partial - 1}]] {
    set name [string trim $name]
    if {$name eq ""} continue
    set separator [string last / $name]
    if {$separator < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[[$block findInst [string range $name 0 [expr {$separator - 1}]]] \
        findITerm [string range $name [expr {$separator + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    set loads [expr {$loads + [llength [lmap bterm [$net getBTerms] {if {[$bterm getIoType] eq "OUTPUT"} {set bterm} else continue}]]}]
    if {$loads > 0} { incr loaded }
  }
  puts $out "unannotated\t$loaded\t$partially\t[regexp -inline {\d+} [lindex $annotation $listed]]"
  foreach clock {core_clk cfg_clk} {
    puts $out "mean_arrival\t$clock\t[format %.3f [mean_clock_arrival $clock]]"
  }
  port_timing $out
}

# Parent: one instance of the block, from its LEF and its timing model alone
if {$session eq "parent"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  read_liberty -max $::env(VIEWS_LIBERTY)
  read_liberty -min $::env(VIEWS_LIBERTY_MIN)
  read_verilog $::env(VIEWS_PARENT)
  link_design inr_slice_parent
  read_sdc $::env(VIEWS_PARENT_SDC)

  set inst [[ord::get_db_block] findInst u_slice]
  set master [$inst getMaster]
  puts $out "master\t[$master getName]\t[$master isBlock]\t[microns [$master getWidth]]\t[microns [$master getHeight]]"
  puts $out "lib_cell\t[get_full_name [get_lib_cells -of_objects [get_cells u_slice]]]"
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { incr connected }
  }
  puts $out "connected\t$connected\t[llength [$inst getITerms]]"
  puts $out "worst\tsetup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "worst\thold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  port_timing $out
}

# Routed layout: pins and M7 shapes from the stage's DEF
if {$session eq "layout"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(VIEWS_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]
  puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  puts $out "m7\t[$m7 getWidth]\t[$m7 getSpacing]\t[join [[$block findTrackGrid $m7] getGridX] ,]"

  set physical 0
  foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr physical }
  }
  puts $out "instances\t[llength [$block getInsts]]\t$physical"

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }

  # M7 parts of wires and vias, special and routed
  proc via_boxes {via x y m7 out net} {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        puts $out [join [list shape $net via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \t]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          via_boxes $via $x $y $m7 $out $name
        } elseif {[$box getTechLayer] eq $m7} {
          puts $out [join [list shape $name special [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          via_boxes $via $x $y $m7 $out $name
        } elseif {[$shape getTechLayer] eq $m7} {
          puts $out [join [list shape $name wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      puts $out [join [list guard [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}

close $out
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
