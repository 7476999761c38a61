# LEF abstract and logical netlist of the signed-off stage
source build/flow/synth/settings.tcl
set stage $::env(VIEWS_STAGE)
read_db build/flow/$stage/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlist without taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# Abstract
# Every layer that the block uses is obstructed over the whole outline. That would also close the host-bus
# tracks, so the M7 obstruction is replaced below.
set stock $::env(VIEWS_WORK)/stock_abstract.lef
write_abstract_lef -bloat_occupied_layers $stock

# M7 obstructions
# Between two host-bus tracks the block owns the other two tracks. Each group gets one obstruction that stops
# a wire's spacing short of the host-bus wires on either side, and stands back by the same spacing from the
# block's own M7 pins (the supply straps), so that the parent can reach them. The pattern is continued one
# period past each side of the die, which keeps the first track of an abutted slice clear as well.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $m7] getGridX]
set first $::env(HOST_BUS_FIRST)
set every $::env(HOST_BUS_EVERY)
set period [expr {([lindex $tracks 1] - [lindex $tracks 0]) * $every}]
set host_bus [list [expr {[lindex $tracks $first] - $period}]]
for {set index $first} {$index < [llength $tracks]} {incr index $every} {
  lappend host_bus [lindex $tracks $index]
}
lappend host_bus [expr {[lindex $host_bus end] + $period}]

set keep_clear {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      lappend keep_clear [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

# Free spans of [low, high] once the intervals are taken out
proc free_spans {low high taken} {
  set spans {}
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval start end
    if {$start > $low} { lappend spans [list $low [expr {min($start, $high)}]] }
    set low [expr {max($low, $end)}]
    if {$low >= $high} break
  }
  if {$low < $high} { lappend spans [list $low $high] }
  return $spans
}

set rects {}
foreach left [lrange $host_bus 0 end-1] right [lrange $host_bus 1 end] {
  set x0 [expr {max([$die xMin], $left + $half_width + $spacing)}]
  set x1 [expr {min([$die xMax], $right - $half_width - $spacing)}]
  if {$x0 >= $x1} continue
  set cuts [list $x0 $x1]
  set near {}
  foreach clear $keep_clear {
    lassign $clear cx0 cy0 cx1 cy1
    if {$cx1 <= $x0 || $cx0 >= $x1} continue
    lappend near $clear
    lappend cuts [expr {max($x0, $cx0)}] [expr {min($x1, $cx1)}]
  }
  set cuts [lsort -integer -unique $cuts]
  # Columns between the cuts, merged where they leave the same heights free
  set columns {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    set taken {}
    foreach clear $near {
      lassign $clear cx0 cy0 cx1 cy1
      if {$cx0 < $b && $cx1 > $a} { lappend taken [list $cy0 $cy1] }
    }
    set spans [free_spans [$die yMin] [$die yMax] $taken]
    if {[llength $columns] && [lindex $columns end 2] eq $spans && [lindex $columns end 1] == $a} {
      lset columns end 1 $b
    } else {
      lappend columns [list $a $b $spans]
    }
  }
  foreach column $columns {
    lassign $column a b spans
    foreach span $spans { lappend rects [list $a [lindex $span 0] $b [lindex $span 1]] }
  }
}

proc microns {value} { return [format %.3f [expr {$value / 1000.0}]] }
set m7_text "    LAYER M7 ;\n"
foreach rect $rects {
  append m7_text "      RECT [join [lmap value $rect {microns $value}] { }] ;\n"
}

# The stock obstruction section, with its M7 layer replaced
set file [open $stock]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
  error "no obstruction section in $stock"
}
lassign $section start end
set layers {}
set current ""
foreach line [split [string range $text $start $end] \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} { set current $layer }
  if {$current ne "M7"} { append layers $line\n }
}
set text "[string range $text 0 [expr {$start - 1}]]$layers$m7_text[string range $text [expr {$end + 2}] end]"
set file [open $::env(VIEWS_LEF).part w]
puts -nonewline $file $text
close $file
file rename -force $::env(VIEWS_LEF).part $::env(VIEWS_LEF)
puts "M7 obstructions: [llength $rects] rectangles around [expr {[llength $host_bus] - 2}] host-bus tracks"
