# Floorplan and scan check

# Targets
set utilization_target 46.0
set utilization_tolerance 2.0
set aspect_target 1.5
set aspect_tolerance 0.03
set die_margin_min 10.0
set channel_width 60.0
set gcell_pitch 6.9
set gcell_window {0.8 1.5}
set max_routing_layer met4
set min_routing_layer met1
set supply_layers {met1 met4 met5}

# Wrapper path, row, orientation, sides that the port-0 pins face
set macro_plan {
  {u_line_store/u_mid_a  north MY   {E S}}
  {u_line_store/u_cur    north R0   {W S}}
  {u_line_store/u_old_a  north R0   {W S}}
  {u_line_store/u_mid_b  south R180 {E N}}
  {u_line_store/u_old_b  south MX   {W N}}
  {u_cadence/u_sram      south MX   {W N}}
  {u_region_stats/u_sram east  MX   {W N}}
}

set failures 0

proc report_item {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b {tolerance 0.005}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sides of the master that a pin shape touches, in R0
proc master_side {master box} {
  set width [$master getWidth]
  set height [$master getHeight]
  if {[$box yMin] <= 0} { return S }
  if {[$box yMax] >= $height} { return N }
  if {[$box xMin] <= 0} { return W }
  if {[$box xMax] >= $width} { return E }
  return ""
}

proc oriented_side {side orientation} {
  set flip_y [expr {$orientation in {MX R180}}]
  set flip_x [expr {$orientation in {MY R180}}]
  switch $side {
    S { return [expr {$flip_y ? "N" : "S"}] }
    N { return [expr {$flip_y ? "S" : "N"}] }
    W { return [expr {$flip_x ? "E" : "W"}] }
    E { return [expr {$flip_x ? "W" : "E"}] }
  }
  return ""
}

# Follow a net back through buffers to the net that drives them
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1 || ![string match *__buf* [[$inst getMaster] getName]]} { return $net }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net and of the buffers behind it: {iterms ports}
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *__buf* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $loads $ports]
}

# ---------------------------------------------------------------------------
# Database and flow settings

if {![info exists ::env(ODB)]} {
  puts "FAIL  input                        ODB names no database"
  exit 1
}
puts "Check: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  puts "Check: editing the database in memory with $::env(FLOORPLAN_EDIT)"
  source $::env(FLOORPLAN_EDIT)
}

set settings {}
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_HALO UTILIZATION_TARGET} {
  if {![info exists ::env($name)]} {
    report_item 0 "setting $name" "not set in the flow environment"
    continue
  }
  dict set settings $name $::env($name)
}

# ---------------------------------------------------------------------------
# Outline

puts "Check: outline"
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
report_item [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] "core aspect" \
  [format "%.2f x %.2f um, %.3f (target %.2f +- %.2f)" $core_width $core_height $aspect $aspect_target $aspect_tolerance]
set margin [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]
report_item [expr {$margin >= $die_margin_min - 0.001}] "die margin" [format "%.2f um (at least %.1f)" $margin $die_margin_min]

# ---------------------------------------------------------------------------
# Utilization, taps and macros counted as sign-off does

puts "Check: utilization"
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
report_item [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" \
  [format "%.1f%% (target %.1f +- %.1f): %d cells %.0f um2, %d taps %.0f um2, macros %.0f um2" \
    $utilization $utilization_target $utilization_tolerance $cells $cell_area $taps $tap_area $macro_area]
if {[dict exists $settings UTILIZATION_TARGET]} {
  report_item [near [dict get $settings UTILIZATION_TARGET] $utilization_target] "utilization setting" \
    "UTILIZATION_TARGET = [dict get $settings UTILIZATION_TARGET]"
}

# ---------------------------------------------------------------------------
# Macros

puts "Check: macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {. /} [$inst getName]] $inst }
}
report_item [expr {[dict size $macros] == [llength $macro_plan]}] "macro count" "[dict size $macros] of [llength $macro_plan]"

set placed {}
foreach entry $macro_plan {
  lassign $entry path row orientation faces
  set key $path/u_macro
  if {![dict exists $macros $key]} {
    report_item 0 "macro $path" "not in the database"
    continue
  }
  set inst [dict get $macros $key]
  set master [$inst getMaster]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict set placed $path [list $row $x0 $y0 $x1 $y1 $inst]

  report_item [expr {[$inst getOrient] eq $orientation}] "$path orientation" "[$inst getOrient] (plan $orientation)"
  report_item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$path fixed" [$inst getPlacementStatus]

  switch $row {
    north { set flush [expr {[near $y1 $core_y1]}]; set edge "top at core top" }
    south { set flush [expr {[near $y0 $core_y0]}]; set edge "bottom at core bottom" }
    east  { set flush [expr {[near $x1 $core_x1]}]; set edge "east side at core east" }
  }
  report_item $flush "$path flush" [format "%s (%.3f %.3f %.3f %.3f)" $edge $x0 $y0 $x1 $y1]

  set offset [expr {fmod($y1 + 1e-6, $gcell_pitch)}]
  lassign $gcell_window low high
  report_item [expr {$offset >= $low - 0.001 && $offset <= $high + 0.001}] "$path top edge" \
    [format "%.3f um, %.3f above a multiple of %.1f (window %.1f-%.1f)" $y1 $offset $gcell_pitch $low $high]

  set sides {}
  foreach mterm [$master getMTerms] {
    if {![regexp {^(clk0|csb0|web0|addr0|din0|dout0|wmask0)} [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set side [oriented_side [master_side $master $box] [$inst getOrient]]
        if {$side ne "" && $side ni $sides} { lappend sides $side }
      }
    }
  }
  report_item [expr {[lsort $sides] eq [lsort $faces]}] "$path pin faces" "port 0 faces [lsort $sides] (plan [lsort $faces])"
}

# West end of each row at the west core edge, neighbours a channel apart
foreach row {north south} {
  set members {}
  dict for {path data} $placed {
    if {[lindex $data 0] eq $row} { lappend members [list [lindex $data 1] $path [lindex $data 3]] }
  }
  set members [lsort -real -index 0 $members]
  if {![llength $members]} continue
  lassign [lindex $members 0] first_x first_path
  report_item [near $first_x $core_x0] "$row row west end" [format "%s at x %.3f (core %.3f)" $first_path $first_x $core_x0]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set gap [expr {[lindex $members $i 0] - [lindex $members [expr {$i - 1}] 2]}]
    report_item [near $gap $channel_width 0.01] "$row channel $i" [format "%.3f um (plan %.1f)" $gap $channel_width]
  }
}
if {[dict exists $placed u_region_stats/u_sram] && [dict exists $placed u_cadence/u_sram]} {
  set stats_y0 [lindex [dict get $placed u_region_stats/u_sram] 2]
  set south_top [lindex [dict get $placed u_cadence/u_sram] 4]
  report_item [expr {$stats_y0 > $south_top}] "statistics above south row" \
    [format "bottom %.3f over south top %.3f" $stats_y0 $south_top]
}

# ---------------------------------------------------------------------------
# Keep-outs

puts "Check: halos and channels"
set halo [expr {[dict exists $settings MACRO_HALO] ? [dict get $settings MACRO_HALO] : 10.0}]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} { lappend soft $box } else { lappend hard $box }
}
dict for {path data} $placed {
  lassign $data row x0 y0 x1 y1
  set keep_out [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
    [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
  set covered 0
  foreach box $hard {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= [lindex $keep_out 0] + 0.001 && $by0 <= [lindex $keep_out 1] + 0.001 &&
        $bx1 >= [lindex $keep_out 2] - 0.001 && $by1 >= [lindex $keep_out 3] - 0.001} { set covered 1 }
  }
  set rows_inside 0
  foreach row_object [$block getRows] {
    lassign [box_um [$row_object getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < [lindex $keep_out 2] - 0.001 && $rx1 > [lindex $keep_out 0] + 0.001 &&
        $ry0 < [lindex $keep_out 3] - 0.001 && $ry1 > [lindex $keep_out 1] + 0.001} { incr rows_inside }
  }
  report_item [expr {$covered && $rows_inside == 0}] "$path halo" \
    [format "%.1f um: blockage %s, %d rows inside" $halo [expr {$covered ? "present" : "missing"}] $rows_inside]
}
foreach row {north south} {
  set members {}
  dict for {path data} $placed {
    if {[lindex $data 0] eq $row} { lappend members [lrange $data 1 4] }
  }
  set members [lsort -real -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set left_x1 [lindex $members [expr {$i - 1}] 2]
    set right_x0 [lindex $members $i 0]
    set found 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 >= $left_x1 - 0.001 && $bx1 <= $right_x0 + 0.001 && $bx1 > $bx0} { set found 1 }
    }
    report_item $found "$row channel $i blockage" [expr {$found ? "soft blockage present" : "no soft blockage"}]
  }
}

# ---------------------------------------------------------------------------
# Pins

puts "Check: pins"
set north_x1 $core_x0
set band_y0 $core_y0
set band_y1 $core_y1
set stats_top $core_y0
dict for {path data} $placed {
  lassign $data row x0 y0 x1 y1
  switch $row {
    north { set north_x1 [expr {max($north_x1, $x1)}]; set band_y1 [expr {min($band_y1, $y0)}] }
    south { set band_y0 [expr {max($band_y0, $y1)}] }
    east  { set stats_top $y1 }
  }
}
set pin_groups {
  {stream  W {core_clk core_rst_n s_axis_*}}
  {test_in W {scan_in* scan_en scan_mode}}
  {map     E {map_* scan_out*}}
  {ring    N {ring_*}}
}
set group_y {}
set group_count {}
set unplaced 0
set layer_miss {}
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group ""
  foreach entry $pin_groups {
    foreach pattern [lindex $entry 2] {
      if {$group eq "" && [string match $pattern $name]} { set group $entry }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { incr unplaced; continue }
  set box [[lindex $pins 0] getBBox]
  lassign [box_um $box] px0 py0 px1 py1
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $max_level} { lappend layer_miss $name }
  set side [expr {[near $px0 $die_x0 0.01] ? "W" : [near $px1 $die_x1 0.01] ? "E" : [near $py1 $die_y1 0.01] ? "N" : [near $py0 $die_y0 0.01] ? "S" : "?"}]
  if {$group eq ""} {
    report_item 0 "pin $name" "belongs to no group"
    continue
  }
  lassign $group group_name group_side
  set y [expr {($py0 + $py1) / 2}]
  set x [expr {($px0 + $px1) / 2}]
  set ok [expr {$side eq $group_side}]
  switch $group_name {
    stream - test_in { set ok [expr {$ok && $y > $band_y0 && $y < $band_y1}] }
    map { set ok [expr {$ok && $y > $stats_top && $y < $band_y1}] }
    ring { set ok [expr {$ok && $x > $north_x1}] }
  }
  if {!$ok} { report_item 0 "pin $name" [format "side %s at %.2f %.2f, group %s wants %s" $side $x $y $group_name $group_side] }
  dict lappend group_y $group_name $y
  dict lappend group_count $group_name $name
}
foreach entry $pin_groups {
  set name [lindex $entry 0]
  set count [expr {[dict exists $group_count $name] ? [llength [dict get $group_count $name]] : 0}]
  report_item [expr {$count > 0}] "pin group $name" "$count pins on side [lindex $entry 1]"
}
report_item [expr {$unplaced == 0}] "pins placed" "$unplaced without a shape"
if {[dict exists $group_y stream] && [dict exists $group_y test_in]} {
  set stream_low [tcl::mathfunc::min {*}[dict get $group_y stream]]
  set test_high [tcl::mathfunc::max {*}[dict get $group_y test_in]]
  report_item [expr {$test_high < $stream_low}] "scan pins south of stream" [format "highest %.2f, stream from %.2f" $test_high $stream_low]
}
report_item [expr {![llength $layer_miss]}] "pin layers" "[llength $layer_miss] pins above $max_routing_layer"

# ---------------------------------------------------------------------------
# Layers

puts "Check: routing layers"
foreach {name wanted} [list MAX_ROUTING_LAYER $max_routing_layer MIN_ROUTING_LAYER $min_routing_layer] {
  if {[dict exists $settings $name]} {
    report_item [expr {[dict get $settings $name] eq $wanted}] "setting $name" "[dict get $settings $name] (wanted $wanted)"
  }
}
set supply_misses {}
set strap_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set small [expr {max([um [$box getDX]], [um [$box getDY]]) <= 3.2}]
      if {$layer ni $supply_layers && !$small} { lappend supply_misses "[$net getName]:$layer" }
      set wide [expr {[$box getDX] > [$box getDY]}]
      if {($layer eq "met4" && $wide) || ($layer eq "met5" && !$wide)} { incr strap_misses }
    }
  }
}
report_item [expr {![llength $supply_misses]}] "supply layers" \
  [expr {[llength $supply_misses] ? "shapes off the grid layers: [lsort -unique $supply_misses]" : "met1 rails, met4 and met5 straps, via pads only between"}]
report_item [expr {$strap_misses == 0}] "strap directions" "$strap_misses met4 straps not vertical or met5 straps not horizontal"

# ---------------------------------------------------------------------------
# Supply connections

puts "Check: supply connections"
set supply_nets {POWER VPWR GROUND VGND}
set macro_supplies {vccd1 VPWR vssd1 VGND}
set supply_pin_names {VPWR VGND VPB VNB KAPWR VPWRIN LOWLVPWR vccd1 vssd1}

# Judge each SRAM supply pin by its own net and the macro grid vias over it
dict for {path data} $placed {
  set inst [lindex $data 5]
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  foreach {pin_name supply} $macro_supplies {
    set item "$path $pin_name grid"
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      report_item 0 $item "[[$inst getMaster] getName] has no pin $pin_name"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      report_item 0 $item "$pin_name on no net (wanted $supply)"
      continue
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "met4"} continue
        lassign [box_um $box] vx0 vy0 vx1 vy1
        if {$vx0 >= $mx0 && $vx1 <= $mx1 && $vy0 >= $my0 && $vy1 <= $my1} { incr vias }
      }
    }
    report_item [expr {[$net getName] eq $supply && $vias > 0}] $item \
      "$pin_name on [$net getName] (wanted $supply), $vias met4-met5 vias over the macro"
  }
}

# Check the supply pins of every instance against the grid nets
set supply_pins 0
set supply_counts {}
set pin_offenders {}
set loose_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND} && $pin_name ni $supply_pin_names} continue
    incr supply_pins
    dict incr supply_counts $pin_name
    set net [$iterm getNet]
    if {$type ni {POWER GROUND}} {
      lappend pin_offenders "[$inst getName] $pin_name of type $type"
    } elseif {$net eq "NULL"} {
      dict set loose_pins [$inst getName] $pin_name [dict get $supply_nets $type]
    } elseif {[$net getName] ne [dict get $supply_nets $type]} {
      lappend pin_offenders "[$inst getName] $pin_name on [$net getName]"
    }
  }
}

# Placement adds buffers after the power grid, and the flow ties their
# supplies at the next global_connect, in the clock tree stage. Judge a pin
# without a net by the global connections stored in the database, which
# follow a changed add_global_connection pattern as well.
set bindings {}
foreach rule [$block getGlobalConnects] {
  set pin_pattern [$rule getPinPattern]
  set rule_net [[$rule getNet] getName]
  foreach inst [$rule getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $loose_pins $inst_name]} continue
    foreach pin_name [dict keys [dict get $loose_pins $inst_name]] {
      if {[catch {regexp -- $pin_pattern $pin_name} match]} {
        dict lappend bindings "$inst_name $pin_name" "an unreadable pattern $pin_pattern"
      } elseif {$match} {
        dict lappend bindings "$inst_name $pin_name" $rule_net
      }
    }
  }
}

# Pass a loose pin only when its rules bind it to its own supply alone
set loose_count 0
dict for {inst_name pins} $loose_pins {
  dict for {pin_name supply} $pins {
    incr loose_count
    set key "$inst_name $pin_name"
    set bound [expr {[dict exists $bindings $key] ? [lsort -unique [dict get $bindings $key]] : {}}]
    if {$bound ne [list $supply]} {
      lappend pin_offenders "$inst_name $pin_name on no net and bound to [expr {[llength $bound] ? [join $bound { and }] : "nothing"}]"
    }
  }
}

# Report counts and the first offenders
set pin_counts {}
dict for {pin_name count} $supply_counts { lappend pin_counts "$pin_name $count" }
set detail "$supply_pins pins ([join $pin_counts {, }]), $loose_count without a net judged by the global connection rules,"
append detail " [llength $pin_offenders] not tied to VPWR or VGND by type"
if {[llength $pin_offenders]} { append detail ", first [join [lrange $pin_offenders 0 4] {, }]" }
report_item [expr {$supply_pins > 0 && ![llength $pin_offenders]}] "instance supply pins" $detail

# ---------------------------------------------------------------------------
# Scan

puts "Check: scan"
set scan_enable [$block findNet scan_en]
set plain_flops {}
set scan_flops {}
set free_enables 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__df* $name]} { lappend plain_flops [$inst getName] }
  if {[string match sky130_fd_sc_hd__sdf* $name]} { lappend scan_flops $inst }
  if {[string match sky130_fd_sc_hd__sdf* $name] || [string match sky130_fd_sc_hd__sdlclkp* $name]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_net $net] ne $scan_enable} { incr free_enables }
  }
}
report_item [expr {![llength $plain_flops] && [llength $scan_flops]}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
report_item [expr {$free_enables == 0}] "test enables" "$free_enables scan flops or clock gates with SCE off scan_en"

# A chain exists once a scan input port reaches the scan input of a flop
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} continue
  foreach iterm [lindex [loads_through_buffers $net] 0] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set stitched 1 }
  }
}
report_item $stitched "scan chains stitched" [expr {$stitched ? "scan_in reaches a scan input" : "no scan_in port reaches a scan input"}]
set seen {}
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set members {}
  set ends ""
  while {$net ne "NULL" && [llength $members] <= [llength $scan_flops]} {
    lassign [loads_through_buffers $net] loads ports
    if {"scan_out\[$chain\]" in $ports} { set ends "scan_out\[$chain\]"; break }
    set next "NULL"
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $chain
      lappend members $inst
      set next [[$inst findITerm Q] getNet]
      break
    }
    set net $next
  }
  lappend chain_lengths [llength $members]

  # Every flop of a chain on the chain's own clock
  set wanted [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
  set strangers 0
  foreach inst $members {
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $wanted} { incr strangers }
  }

  # A synchronizer's first stage is followed by its own second stage
  set bad_ends {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {![regexp {\.stage_1\$} [$inst getName]]} continue
    set after [lindex $members [expr {$index + 1}]]
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { set second [$iterm getInst] }
    }
    if {$after eq "" || $after ne $second} { lappend bad_ends [$inst getName] }
  }
  report_item [expr {$ends ne "" && [llength $members] > 0 && $strangers == 0 && ![llength $bad_ends]}] "scan chain $chain" \
    "[llength $members] flops on $wanted, $strangers on another clock, ends at [expr {$ends eq "" ? "nothing" : $ends}], [llength $bad_ends] synchronizer first stages not followed by their second stage [lrange $bad_ends 0 2]"
}
set core_lengths [lrange $chain_lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
report_item [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "core chain balance" "$shortest to $longest flops (within 10%)"
report_item [expr {[dict size $seen] == [llength $scan_flops]}] "scan coverage" "[dict size $seen] of [llength $scan_flops] flops on a chain"

# ---------------------------------------------------------------------------

if {$failures} {
  puts "Check: $failures items failed"
  exit 1
}
puts "Check: all items passed"
exit 0
