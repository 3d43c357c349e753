# Antenna repair after global route, then stronger drivers on diode-laden nets

# Lift dont_touch on the short SRAM nets while diodes go in
# flow/macro_buffers.tcl marks them so that timing repair keeps their
# buffers. A diode on one stopped the repair with ODB-0373 in the first trial
# of run r24 (u_region_stats.read_data[11]). A diode neither removes the
# buffer nor lengthens the net, so the mark is set again after the repair.
set antenna_kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend antenna_kept $net
    $net setDoNotTouch 0
  }
}
puts "antenna drivers: dont_touch lifted on [llength $antenna_kept] nets"

# The repair works to the rule itself, as the stock repair before it does.
# With a 30% margin, kept since run r3, it added 1,032 diodes to the stock
# repair's 682 in run r24; their legalization moved the buffer of
# u_region_stats.read_data[11] up a row, global routing sent that short SRAM
# net round a 440 um detour, and the net drew eight diodes of its own and
# left 80 fF on the macro's pin (limit 27.56 fF). Without the margin the
# same database took no diodes here and kept the net short. What detailed
# routing breaks, the route stage's own antenna repair mends.
repair_antennas -iterations 5

# In run r3 the diodes loaded nine long nets of weak drivers (buf_2 among
# them) with 15 to 23 diodes each, and their 141 diode pins reached 0.857 ns
# of slew at the slow corner (limit 0.75). A repair_design here stops with
# EST-0104 (inconsistent parasitics state) in this OpenROAD, and a 50% slew
# margin at repair crashed or stalled it (run r4), so the drivers are sized
# up directly in the database instead: a driver of a net with at least
# ANTENNA_DRIVER_DIODES (4) diodes goes to drive strength 4, and one with at
# least twice that to 8, within its own cell family and outside the
# don't-use list. The resized cells are legalized, and their nets routed
# again, as the stock global-route step does after its repairs.
proc antenna_driver_master {master strength} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family now]} { return "" }
  if {$now >= $strength} { return "" }
  foreach size [list $strength 6 8 12 16] {
    if {$size < $strength} continue
    set name "${family}_$size"
    if {[info exists ::env(DONT_USE_CELLS)]} {
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { set banned 1 }
      }
      if {$banned} continue
    }
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate ne "NULL"} { return $candidate }
  }
  return ""
}

set antenna_limit [expr {[info exists ::env(ANTENNA_DRIVER_DIODES)] ? $::env(ANTENNA_DRIVER_DIODES) : 4}]
set antenna_resized 0
set antenna_heavy 0
global_route -start_incremental
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set diodes 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *__diode_* [$master getName]]} {
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$diodes < $antenna_limit || $driver eq ""} continue
  incr antenna_heavy
  set strength [expr {$diodes >= 2 * $antenna_limit ? 8 : 4}]
  set stronger [antenna_driver_master [$driver getMaster] $strength]
  if {$stronger eq ""} continue
  puts "antenna drivers: [$net getName] has $diodes diodes, [$driver getName] [[$driver getMaster] getName] -> [$stronger getName]"
  $driver swapMaster $stronger
  incr antenna_resized
}
detailed_placement
global_route -end_incremental
puts "antenna drivers: $antenna_heavy nets with $antenna_limit or more diodes, $antenna_resized drivers sized up"
check_placement -verbose

# The rerouted nets are checked again
if {[check_antennas]} {
  repair_antennas -iterations 3
}
foreach net $antenna_kept { $net setDoNotTouch 1 }
estimate_parasitics -global_routing
