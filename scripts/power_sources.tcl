# Power feed points

# Print both ends of every met5 strap of each supply net as power.sources
# entries, because the encoder's grid joins the block only at the west and east edges
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin 1.0

foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "No supply net $net_name"
    exit 1
  }

  # Collect the met5 straps
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] <= [$box getDY]} continue
      set y [expr {[$box yMin] / $dbu + [$box getDY] / $dbu / 2.0}]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + $margin}] $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - $margin}] $y]
    }
  }
  if {![llength $points]} {
    puts stderr "No met5 straps on $net_name"
    exit 1
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
