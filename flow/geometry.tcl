# Floorplan geometry

# SRAM top edges sit 0.8 to 1.5 um above a multiple of the global-route cell
# (15 met2 pitches). At 0.8 um the macro pins routed, at 2.5 um and above
# global routing overflowed.
set ::gcell_pitch 6.9
set ::gcell_window {0.8 1.5}
set ::row_height 2.72

proc on_gcell_offset {y} {
  set offset [expr {fmod($y + 1e-6, $::gcell_pitch)}]
  lassign $::gcell_window low high
  return [expr {$offset >= $low - 1e-6 && $offset <= $high + 1e-6}]
}

# Lowest bottom edge at or above y, in steps of the given grid, whose top edge
# is on the offset
proc aligned_bottom {y height {grid 0.005}} {
  set bottom [expr {ceil($y / $grid - 1e-6) * $grid}]
  while {![on_gcell_offset [expr {$bottom + $height}]]} {
    set bottom [expr {$bottom + $grid}]
  }
  return [expr {round($bottom * 1000) / 1000.0}]
}

# Top edge a whole number of rows above y0, on the offset and nearest y0 + height
proc aligned_top {y0 height} {
  set rows [expr {round($height / $::row_height)}]
  for {set step 0} {$step < 100} {incr step} {
    foreach count [list [expr {$rows + $step}] [expr {$rows - $step}]] {
      set top [expr {$y0 + $count * $::row_height}]
      if {[on_gcell_offset $top]} { return [expr {round($top * 1000) / 1000.0}] }
    }
  }
  error "no row count puts the core top on the global-route offset"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
