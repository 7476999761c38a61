# Rectangles of the die, cells by kind, macros, blockages and signal pins, for flow/layout_image.py
proc write_layout_boxes {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set die [$block getDieArea]
  puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      set kind flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  # Pins are drawn 0.3 um larger so that they show
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $file "pin [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
  }
  close $file
}
