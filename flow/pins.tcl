# Pin placement

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set halo $::env(MACRO_HALO)

# Free spans beside the placed macros
set band_y0 $core_y0
set band_y1 $core_y1
set stats_top $core_y0
set north_x1 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {. /} [$inst getName]]
  if {[um [$box yMin]] == $core_y0} {
    set band_y0 [expr {max($band_y0, [um [$box yMax]] + $halo)}]
  } elseif {[um [$box yMax]] == $core_y1} {
    set band_y1 [expr {min($band_y1, [um [$box yMin]] - $halo)}]
    set north_x1 [expr {max($north_x1, [um [$box xMax]] + $halo)}]
  } elseif {[string match u_region_stats/* $name]} {
    set stats_top [expr {[um [$box yMax]] + $halo}]
  }
}
set split [expr {$band_y0 + ($band_y1 - $band_y0) / 3.0}]

# Stream, core clock and reset on the west edge, test inputs south of them
set_io_pin_constraint -region [format "left:%.2f-%.2f" $split $band_y1] \
  -pin_names {core_clk core_rst_n s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_y0 $split] \
  -pin_names {scan_in[*] scan_en scan_mode}

# Weave map and scan outputs on the east edge above the statistics SRAM
set_io_pin_constraint -region [format "right:%.2f-%.2f" $stats_top $band_y1] \
  -pin_names {map_data[*] map_valid map_ready map_last scan_out[*]}

# Ring, its clock and reset on the north edge above the north-east corner
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_x1 $core_x1] \
  -pin_names {ring_clk ring_rst_n ring_in_data[*] ring_in_start ring_in_valid ring_in_ready
    ring_out_data[*] ring_out_start ring_out_valid ring_out_ready}

puts [format "Pins: west band %.2f-%.2f split at %.2f, east from %.2f, north from %.2f" \
  $band_y0 $band_y1 $split $stats_top $north_x1]
