# Before detailed routing

# Lift dont_touch on the short SRAM nets for the route stage's antenna repair
# A diode on a marked net stops the repair with ODB-0373 (flow/antenna.tcl);
# flow/detail_route_post.tcl sets the marks again.
set ::detail_route_kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend ::detail_route_kept $net
    $net setDoNotTouch 0
  }
}
puts "detail route: dont_touch lifted on [llength $::detail_route_kept] nets"
