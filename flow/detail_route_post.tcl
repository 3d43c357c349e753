# After detailed routing

# Set the dont_touch marks of flow/detail_route_pre.tcl again
foreach net $::detail_route_kept { $net setDoNotTouch 1 }
puts "detail route: dont_touch set again on [llength $::detail_route_kept] nets"
