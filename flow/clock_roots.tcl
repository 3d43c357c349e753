# Root clock gates at the middle of the band, each with its enable register
#
# The plan buffers the clock from the west-edge port to the middle of the band,
# where the root gates sit, and registers each gate's enable beside it on the
# free clock (review item DR-2), so that the latch sees a full cycle less the
# gate's own insertion delay. Global placement puts the gates near their
# loads, hundreds of um apart and from their enable flops. This step moves the
# four root gates into one column at the centre of the core, puts each gate's
# enable flop (and any repair buffer between the two) on the same row just
# west of it, and leaves legalisation to the detailed placement that follows.
# It fails when a gate or its enable flop cannot be found.

proc root_fail {message} {
  utl::error FLW 901 "clock roots: $message"
}

proc root_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc root_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The cell that drives an instance's input pin, or "" for a port or no net
proc root_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    root_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc place_clock_roots {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x_mid [expr {([root_um [$core xMin]] + [root_um [$core xMax]]) / 2.0}]
  set y_mid [expr {([root_um [$core yMin]] + [root_um [$core yMax]]) / 2.0}]
  set row_height 2.72
  set gates {u_gate_search u_gate_field u_gate_stats u_gate_eof}

  set index 0
  foreach gate $gates {
    set inst [$block findInst "$gate.u_cell"]
    if {$inst eq "NULL"} {
      root_fail "no instance $gate.u_cell"
    }
    # One row apart, alternating above and below the centre
    set offset [expr {(($index + 1) / 2) * ($index % 2 ? 1 : -1) * 2 * $row_height}]
    set y [expr {$y_mid + $offset}]
    $inst setLocation [root_dbu $x_mid] [root_dbu $y]
    $inst setPlacementStatus PLACED

    # Walk from the gate's enable input back through buffers to the flop
    set chain {}
    set driver [root_driver $inst GATE]
    while {$driver ne "" && ![[$driver getMaster] isSequential]} {
      set master [[$driver getMaster] getName]
      if {![string match "*__buf_*" $master] && ![string match "*__clkbuf_*" $master]} {
        root_fail "$gate enable is driven by [$driver getName] ($master), not a register"
      }
      lappend chain $driver
      set driver [root_driver $driver A]
    }
    if {$driver eq ""} {
      root_fail "$gate enable has no register"
    }
    lappend chain $driver

    # The nearest driver first, each further west on the same row
    set x $x_mid
    foreach cell $chain {
      set width [root_um [[$cell getMaster] getWidth]]
      set x [expr {$x - $width - 0.46}]
      $cell setLocation [root_dbu $x] [root_dbu $y]
      $cell setPlacementStatus PLACED
    }
    puts "clock roots: $gate.u_cell at ([format %.1f $x_mid], [format %.1f $y]), enable register [$driver getName]\
      with [expr {[llength $chain] - 1}] buffers"
    incr index
  }
}

place_clock_roots
