# Clock nets after the tree: a buffer at each clock port and root gate whose
# net is slow, and a clone of each tree buffer whose net is slow
#
# Run r3 left 72 clock pins over sign-off's 150 ps slew limit at the typical
# corner. The worst were nets inside the tree: one clkbuf_16 drove 12 to 17
# leaf buffers over up to 570 x 280 um, about 0.3 pF, which the cell's own
# table puts at 0.31 ns of output slew at the typical corner. The tree builder
# does not divide a region below 15 sinks and has no slew target of its own.
# The clock ports (0.26 and 0.31 ns at wire6917/A and wire6918/A, about 470 um
# from the port) and two root gates (0.155 and 0.152 ns) were over too.
#
# Each clock net is judged by the worst slew at its loads at the flow's slow
# corner, with placement parasitics. On r3 the typical-corner slew after
# extraction was at most 0.89 times that figure (a 670 um leaf net to flops;
# most nets 0.6 to 0.75), so every net is brought under CLOCK_NET_SLEW_LIMIT
# (0.15 ns, about 0.134 ns at the typical corner at that worst ratio):
#
# - a clock port whose loads stand over 25 um away gets a clock buffer at
#   the port, whatever its estimate (see below);
# - a net driven by a clock gate has its gate sized up to sdlclkp_4; a gate
#   of that size has the tree buffers that it drives, 20 to 250 um off,
#   moved beside it, once. Neither adds a level (a first trial buffered every
#   slow gate, and the gated branches came out up to 0.2 ns later than the
#   free one at the slow corner);
# - a net driven by a tree buffer or inverter is split in two by location
#   (two-means on its loads), and the farther half is moved to a clone of the
#   driver, of the same cell, fed from the driver's input and placed half way
#   (CLOCK_NET_REACH) from the driver to that half. A clone adds no level to
#   the tree. The driver's input net gains a load and some wire, and is
#   judged again in the next pass. Trials on the r3 tree: clones beside
#   their drivers left long single-load wires, whose buffers half way made
#   six flops 0.6 ns late; clones 60% of the way, with ports and gates
#   repaired only by estimate, stacked three buffers at a port;
# - a buffer-driven net with one load over CLOCK_NET_WIRE (300 um) that is
#   not a register gets a clock buffer half way along, once; a shorter one
#   is left as it is;
# - a clone that drives one register over CLOCK_NET_NEAR (200 um) away is
#   moved half way to it, once, which adds no level. In run r4 a clone
#   beside its driver fed one line-store register 600 um off, estimated
#   here at 0.165 ns and extracted at 163 ps at the typical corner, the
#   worst clock slew of the run; other registers on long single-load nets
#   are left as they are.
#
# A net left over the limit after the last pass is listed in the log. Timing
# repair and legalization follow in the post-tree hook.

proc clock_net_fail {message} {
  utl::error FLW 930 "clock nets: $message"
}

proc clock_net_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc clock_net_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Worst slew in ns at the input pins of a net, and the STA pins of those loads
proc clock_net_loads {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    clock_net_fail "no timing net for [$net getName]"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Place a point inside the core, in database units
proc clock_net_clamp {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 20000, $x))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 4000, $y))}]
  return [list $x $y]
}

# A clock buffer at a point, driving every load of the net. The edit is made
# in the database, as the clones are: buffers from insert_buffer on nets
# that a clone had just changed were left without arrivals in the same
# session, and the step then buffered the same wire again and again.
proc clock_net_buffer {net cell index x y kind} {
  set block [ord::get_db_block]
  lassign [clock_net_clamp $x $y] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} {
    clock_net_fail "[$net getName] has no loads to buffer"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    clock_net_fail "no cell $cell"
  }
  set buffer [odb::dbInst_create $block $master "clock_${kind}_buf_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "clock_${kind}_net_$index"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
}

# A clock buffer at the driver of a port or gate net
proc clock_net_buffer_at_driver {net cell index} {
  set driver [clock_net_driver $net]
  if {$driver ne ""} {
    lassign [clock_net_point $driver] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  clock_net_buffer $net $cell $index $x $y pin
}

# Move the clock buffers that a gate at its largest size drives, once each,
# to beside the gate, so that the gate's own net is short. A first trial
# moved them again and again, and from gates that could still be sized up:
# the buffers' own nets grew long, and their slew rose to 1.4 ns.
proc clock_net_pull {net} {
  set driver [clock_net_driver $net]
  lassign [[$driver getInst] getLocation] x y
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
    if {[info exists ::clock_net_pulled([$inst getName])]} continue
    lassign [clock_net_point $iterm] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < 20000 || $distance > 250000} continue
    $inst setLocation {*}[clock_net_clamp $x $y]
    set ::clock_net_pulled([$inst getName]) 1
    incr moved
  }
  return $moved
}

# A clock buffer half way between the driver and the load of a one-load net
proc clock_net_buffer_half_way {net cell index} {
  lassign [clock_net_point [clock_net_driver $net]] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lassign [clock_net_point $iterm] lx ly }
  }
  clock_net_buffer $net $cell $index [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] mid
}

# Split a buffer-driven net in two by location, and move the farther half to a clone
proc clock_net_clone {net index} {
  set block [ord::get_db_block]
  set driver [clock_net_driver $net]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  if {$input eq ""} {
    clock_net_fail "driver [$inst getName] of [$net getName] has no input net"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[clock_net_point $iterm]] }
  }
  if {[llength $loads] < 2} { return 0 }

  # Two-means from the two loads farthest apart along the longer side
  set xs {}; set ys {}
  foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0; set best_distance -1
      for {set g 0} {$g < 2} {incr g} {
        lassign [lindex $centres $g] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} { set best $g; set best_distance $distance }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set moved {}
    for {set g 0} {$g < 2} {incr g} {
      set group [lindex $groups $g]
      if {![llength $group]} {
        # Loads on one spot: split them in halves along the axis
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set moved {}
        break
      }
      set sx 0.0; set sy 0.0
      foreach load $group { set sx [expr {$sx + [lindex $load 1]}]; set sy [expr {$sy + [lindex $load 2]}] }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {![llength $moved]} {
      foreach group $groups {
        set sx 0.0; set sy 0.0
        foreach load $group { set sx [expr {$sx + [lindex $load 1]}]; set sy [expr {$sy + [lindex $load 2]}] }
        lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      set centres $moved
      break
    }
    if {$moved eq $centres} break
    set centres $moved
  }

  # The clone takes the group farther from the driver, and stands half way
  # from the driver to that group's centre, so that the wire is shared
  # between the driver's input net and the clone's net
  lassign [clock_net_point $driver] dx dy
  set far 0; set far_distance -1
  for {set g 0} {$g < 2} {incr g} {
    lassign [lindex $centres $g] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_distance} { set far $g; set far_distance $distance }
  }
  lassign [lindex $centres $far] cx cy
  lassign [$inst getLocation] x y
  lassign [clock_net_clamp [expr {int($x + $::clock_net_reach * ($cx - $dx))}] [expr {int($y + $::clock_net_reach * ($cy - $dy))}]] x y

  set clone [odb::dbInst_create $block $master "clock_clone_$index"]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block "clock_clone_net_$index"]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach load [lindex $groups $far] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  return 1
}

set clock_net_limit [clock_net_setting CLOCK_NET_SLEW_LIMIT 0.15]
set clock_net_cell [clock_net_setting CLOCK_NET_BUFFER sky130_fd_sc_hd__clkbuf_16]
set clock_net_index 0
set clock_net_buffers 0
set clock_net_clones 0
set clock_net_sized 0
set clock_net_block [ord::get_db_block]
set clock_net_wire [clock_net_setting CLOCK_NET_WIRE 300]
set ::clock_net_reach [clock_net_setting CLOCK_NET_REACH 0.0]
set ::clock_net_gates [clock_net_setting CLOCK_NET_GATES 0]
set ::clock_net_series [clock_net_setting CLOCK_NET_SERIES 0]
set clock_net_short {}
set clock_net_moves 0
set clock_net_near [clock_net_setting CLOCK_NET_NEAR 200]

# Clock ports first, whatever their estimate: in r3 the port nets were routed
# low and extracted at 0.26 and 0.31 ns at the typical corner, while the
# placement estimate on the clock layer gave them no more than 0.15 ns at the
# slow corner
foreach bterm [$clock_net_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
  set box [$bterm getBBox]
  set far 0.0
  foreach iterm [$net getITerms] {
    lassign [clock_net_point $iterm] x y
    set distance [expr {double(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / [$clock_net_block getDbUnitsPerMicron]}]
    if {$distance > $far} { set far $distance }
  }
  if {$far > 25} {
    incr clock_net_index
    incr clock_net_buffers
    puts [format "clock nets: port %s, loads up to %.0f um away, buffer at the port" [$bterm getName] $far]
    clock_net_buffer_at_driver $net $clock_net_cell $clock_net_index
  }
}

for {set pass 1} {$pass <= 12} {incr pass} {
  # New nets join the clock network, and with it the clock layer's RC, only
  # once the timer is told that the network changed
  sta::network_changed
  estimate_parasitics -placement
  set slow {}
  set worst 0.0
  foreach net [$clock_net_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_net_loads $net]
    if {$slew > $worst} { set worst $slew }
    if {$slew > $clock_net_limit} { lappend slow [list $net $slew] }
  }
  puts [format "clock nets: pass %d, worst load slew %.3f ns, %d nets over %.3f ns" \
    $pass $worst [llength $slow] $clock_net_limit]
  if {![llength $slow]} break
  if {$pass == 12 || ([llength $slow] == [llength $clock_net_short] && $clock_net_short ne "")} {
    foreach item $slow {
      set names {}
      foreach iterm [[lindex $item 0] getITerms] {
        if {[$iterm isInputSignal]} { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])" }
      }
      puts [format "clock nets: left %s %.3f ns, loads %s" [[lindex $item 0] getName] [lindex $item 1] [join $names {, }]]
    }
    puts "clock nets: [llength $slow] nets left over the limit"
    break
  }
  # Every edit is made in the database; the next pass estimates the
  # parasitics again
  set buffer_nets {}
  set split_nets {}
  set short_nets {}
  set size_insts {}
  set move_insts {}
  foreach item $slow {
    lassign $item net slew
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      lappend buffer_nets [list $net $slew "the port"]
      continue
    }
    set inst [$driver getInst]
    # A slow input makes a slow output: repair the nets above first
    set input_slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $input_slew} { set input_slew $value }
      }
    }
    if {$input_slew > $clock_net_limit} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {![regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
      set strong [regsub {_[0-9]+$} [[$inst getMaster] getName] _4]
      set strong_master [[ord::get_db] findMaster $strong]
      if {$strong_master ne "NULL" && $strong ne [[$inst getMaster] getName]} {
        lappend size_insts [list $inst $strong_master $slew $net]
      } elseif {[clock_net_pull $net]} {
        puts [format "clock nets: %s %.3f ns, tree buffers moved beside gate %s" [$net getName] $slew [$inst getName]]
      } elseif {$::clock_net_gates} {
        lappend buffer_nets [list $net $slew [$inst getName]]
      } else {
        lappend short_nets [list $net $slew]
      }
    } elseif {$loads < 2} {
      # One load: a buffer half way along a long wire, once
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load $iterm }
      }
      lassign [clock_net_point $driver] dx dy
      lassign [clock_net_point $load] lx ly
      set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / [$clock_net_block getDbUnitsPerMicron]}]
      set register [expr {[$load getInst] ne "NULL" && [[[$load getInst] getMaster] isSequential]}]
      if {$::clock_net_series && $length > $clock_net_wire && !$register && ![string match clock_mid_buf* [$inst getName]]} {
        lappend buffer_nets [list $net $slew "half way"]
      } elseif {$register && $length > $clock_net_near && [string match clock_clone_* [$inst getName]] \
          && ![info exists ::clock_net_moved([$inst getName])]} {
        lappend move_insts [list $inst $net $slew $length [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
      } else {
        lappend short_nets [list $net $slew]
      }
    } else {
      lappend split_nets [list $net $slew [$inst getName]]
    }
  }
  foreach item $buffer_nets {
    lassign $item net slew where
    incr clock_net_index
    incr clock_net_buffers
    if {$where eq "half way"} {
      puts [format "clock nets: %s %.3f ns, buffer half way" [$net getName] $slew]
      clock_net_buffer_half_way $net $clock_net_cell $clock_net_index
    } else {
      puts [format "clock nets: %s %.3f ns, buffer at %s" [$net getName] $slew $where]
      clock_net_buffer_at_driver $net $clock_net_cell $clock_net_index
    }
  }
  set clock_net_short $short_nets
  foreach item $move_insts {
    lassign $item inst net slew length x y
    puts [format "clock nets: %s %.3f ns, one register %.0f um away, clone %s moved half way to it" [$net getName] $slew $length [$inst getName]]
    $inst setLocation {*}[clock_net_clamp $x $y]
    set ::clock_net_moved([$inst getName]) 1
    incr clock_net_moves
  }
  foreach item $size_insts {
    lassign $item inst master slew net
    puts [format "clock nets: %s %.3f ns, gate %s sized to %s" [$net getName] $slew [$inst getName] [$master getName]]
    $inst swapMaster $master
    incr clock_net_sized
  }
  # Give a gate's net at most one new clone a pass, since a clone is fed from
  # its driver's input. In r15 the subtree of one gate was split 23 times into
  # the gate's own net, which a gate at its largest size cannot be relieved
  # of, and it was extracted at 0.93 ns of slew at the slow corner.
  set gate_fed {}
  foreach item $split_nets {
    lassign $item net slew where
    set parent ""
    foreach iterm [[[clock_net_driver $net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent [$iterm getNet] }
    }
    if {$parent ne ""} {
      set parent_driver [clock_net_driver $parent]
      if {$parent_driver ne "" && ![regexp {__(clkbuf|clkinv|buf|inv)_} [[[$parent_driver getInst] getMaster] getName]]} {
        if {[$parent getName] in $gate_fed} {
          puts [format "clock nets: %s %.3f ns, split held for the next pass, gate net %s had a clone this pass" \
            [$net getName] $slew [$parent getName]]
          continue
        }
        lappend gate_fed [$parent getName]
      }
    }
    incr clock_net_index
    if {![clock_net_clone $net $clock_net_index]} {
      clock_net_fail "[$net getName] ([format %.3f $slew] ns) cannot be split"
    }
    puts [format "clock nets: %s %.3f ns, split with a clone of %s" [$net getName] $slew $where]
    incr clock_net_clones
  }
}
global_connect
puts "clock nets: $clock_net_buffers buffers added, $clock_net_clones clones, $clock_net_sized gates sized up, $clock_net_moves clones moved to a lone register"
