# Macro placement

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Plan: wrapper instance, row, slot from the west, orientation
# North and south rows are flush with their core edge and start at the west
# edge. The statistics SRAM is flush with the east edge above the south row.
set plan {
  {u_line_store/u_mid_a  north 0 MY}
  {u_line_store/u_cur    north 1 R0}
  {u_line_store/u_old_a  north 2 R0}
  {u_line_store/u_mid_b  south 0 R180}
  {u_line_store/u_old_b  south 1 MX}
  {u_cadence/u_sram      south 2 MX}
  {u_region_stats/u_sram east  0 MX}
}

# Find the kit macros by their wrapper path, whatever the hierarchy separator
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [string map {. /} [$inst getName]] $inst
}
puts "Macros: [dict size $macros] in the netlist"

set south_top 0.0
set placed {}
foreach entry $plan {
  lassign $entry path row slot orientation
  set key $path/u_macro
  if {![dict exists $macros $key]} {
    utl::error FLW 911 "No macro $key in the netlist"
  }
  set inst [dict get $macros $key]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]

  switch $row {
    north {
      set x [expr {$core_x0 + $slot * ($width + $channel)}]
      set y [expr {$core_y1 - $height}]
    }
    south {
      set x [expr {$core_x0 + $slot * ($width + $channel)}]
      set y $core_y0
      set south_top [expr {max($south_top, $y + $height)}]
    }
    east {
      set x [expr {$core_x1 - $width}]
      set y [aligned_bottom [expr {$south_top + $channel}] $height]
    }
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $inst $row $slot]
  puts [format "Macro %-24s %-5s %-4s at %9.3f %9.3f, top edge %.3f" $path $row $orientation $x $y [expr {$y + $height}]]
}

# Halos as hard blockages on every side that faces the core
foreach item $placed {
  set box [[lindex $item 0] getBBox]
  set x0 [expr {max($core_x0, [um [$box xMin]] - $halo)}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $halo)}]
  set x1 [expr {min($core_x1, [um [$box xMax]] + $halo)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Soft blockages in the channels between neighbours of a row
# Global placement then keeps logic out of them, and repair can still use them.
foreach left $placed {
  lassign $left left_inst row slot
  foreach right $placed {
    lassign $right right_inst right_row right_slot
    if {$right_row ne $row || $right_slot != $slot + 1} continue
    set left_box [$left_inst getBBox]
    set right_box [$right_inst getBBox]
    set x0 [expr {[um [$left_box xMax]] + $halo}]
    set x1 [expr {[um [$right_box xMin]] - $halo}]
    set y0 [um [$left_box yMin]]
    set y1 [um [$left_box yMax]]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    puts [format "Channel %s %d-%d: soft blockage %.2f %.2f %.2f %.2f" $row $slot [expr {$slot + 1}] $x0 $y0 $x1 $y1]
  }
}
