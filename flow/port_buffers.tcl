# Port buffers at their ports
#
# The flow's buffer_ports and the scan stitch leave each port's buffer where
# placement put it, up to 1,950 um from the port in run r3 (scan_out[6],
# whose routed net then ran 1,470 um on met1 and gave 0.864 ns of slew at the
# slow corner against the 0.75 ns limit). Each buffer that alone drives an
# output port, or alone loads an input port, is moved to the core edge
# beside its port, so that the port's own net is short; the long wire is then
# inside, between cells, where repair_design buffers it. Clock ports are left
# to the clock tree. The step fails when it finds no port buffer at all.

proc port_buffer_fail {message} {
  utl::error FLW 940 "port buffers: $message"
}

proc move_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set left 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports} continue
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      incr left
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![regexp {__(clkbuf|buf)_[0-9]+$} [$master getName]]} {
      incr left
      continue
    }
    # The core edge point nearest the port, less the cell's size
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $px))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $py))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    port_buffer_fail "no port buffer found"
  }
  puts "port buffers: $moved moved beside their ports, $left ports without a lone buffer left alone"
}

move_port_buffers
