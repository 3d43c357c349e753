# Core size from the synthesized netlist

source $::env(FLOW_DIR)/geometry.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.46

# Sum cells, scan twins and macros
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [um [$master getHeight]])}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {__df} [$master getName] {__sdf}]]
  if {[string match *__df* [$master getName]] && $twin ne "NULL"} {
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
  }
}

# Taps cover one tap width in every two tap distances of a row
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $::env(TAP_DISTANCE))}]

# Solve for the core that the target fills, taps included
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set filled [expr {$cell_area + $scan_extra + $macro_area * (1.0 - $tap_share)}]
set core_area [expr {$filled / ($target - $tap_share)}]
set width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set height [expr {$width / $::env(CORE_ASPECT)}]

# Place the core edges so that macros flush with them meet the top-edge offset
set margin $::env(DIE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + round($width / $site_width) * $site_width}]
set core_y0 [aligned_bottom $margin $macro_height $::row_height]
set core_y1 [aligned_top $core_y0 $height]
set die_x [expr {ceil(($core_x1 + $margin) * 10) / 10.0}]
set die_y [expr {ceil(($core_y1 + $margin) * 10) / 10.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "Floorplan: cells %.0f um2, scan twins +%.0f um2, macros %.0f um2, taps %.2f%% of rows" \
  $cell_area $scan_extra $macro_area [expr {100 * $tap_share}]]
puts [format "Floorplan: core %.2f x %.2f um (%.3f mm2) for %s%%, die %s" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / 1e6}] $::env(UTILIZATION_TARGET) $::env(DIE_AREA)]
