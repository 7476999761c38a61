# Liberty as sign-off reads it for timing. In the kit's clock gates the falling arc from CLK carries the
# condition "(ENA) + (!ENA * SE)", which stops every rising edge of a gate held open, so that in shift all
# gated registers would lose their clock. Sign-off drops that condition; these copies in build/flow/liberty
# do the same.
proc timing_view {file} {
  if {![regexp {_SEQ_.*\.lib$} $file]} { return $file }
  set copy build/flow/liberty/[file tail $file]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
    file mkdir build/flow/liberty
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set out [open $copy.part w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.part $copy
  }
  return $copy
}

# Each corner, or only the one named, from the platform's files
proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner [timing_view $file]
    }
  }
}

# The typical files sit beside the slow ones
proc corner_libraries {corner} {
  switch $corner {
    slow { return $::env(SLOW_LIB_FILES) }
    fast { return $::env(FAST_LIB_FILES) }
    typical { return [lmap file $::env(SLOW_LIB_FILES) { string map {_SS_ _TT_} $file }] }
  }
}
