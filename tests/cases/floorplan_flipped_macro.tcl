# Flipped and shifted line buffer

# Turn u_cur to face north and move it 5 um off the core edge, as a bad floorplan
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {. /} [$inst getName]] ne "u_line_store/u_cur/u_macro"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient MX
  $inst setLocation $x [expr {$y - 5000}]
  puts "Edit: [$inst getName] now [$inst getOrient] at [$inst getLocation]"
}
