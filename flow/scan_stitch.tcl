# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set ring_chain 7
set core_stripes 7
set ring_stripes 3

# Trace a clock net back to its port, through clock gates and buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp* $master] || [string match *__dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort chain units into a serpentine of horizontal stripes, west to east first
proc scan_serpentine {units stripes} {
  set by_y [lsort -real -decreasing -index 1 $units]
  set total 0
  foreach unit $by_y {
    incr total [llength [lindex $unit 2]]
  }
  set order {}
  set stripe {}
  set count 0
  set index 0
  foreach unit $by_y {
    lappend stripe $unit
    incr count [llength [lindex $unit 2]]
    if {$count * $stripes >= ($index + 1) * $total || $unit eq [lindex $by_y end]} {
      if {$index % 2 == 0} {
        set stripe [lsort -real -increasing -index 0 $stripe]
      } else {
        set stripe [lsort -real -decreasing -index 0 $stripe]
      }
      lappend order {*}$stripe
      set stripe {}
      incr index
    }
  }
  return $order
}

# Split units into chains of equal flop count, in band order
proc scan_bands {units chains} {
  set by_y [lsort -real -decreasing -index 1 $units]
  set total 0
  foreach unit $by_y {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set count 0
  foreach unit $by_y {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$count * $chains >= ([llength $bands] + 1) * $total} {
      lappend bands $band
      set band {}
    }
  }
  if {[llength $band]} {
    lappend bands $band
  }
  return $bands
}

# Return the net that an output pin drives, creating one where it drives nothing
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Group scan flops by clock, keeping each synchronizer's two stages together
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk ring_clk}} {
    lappend unknown [$inst getName]
    continue
  }
  dict lappend flops $root $inst
}
if {[llength $unknown]} {
  utl::error FLW 911 "No clock port traced for [llength $unknown] scan flops: [lrange $unknown 0 4]"
}

# Find each synchronizer's second stage, the only flop that its first stage drives
set first_stages [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {\.stage_1\$} [$inst getName]]} continue
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" ||
      [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 912 "Synchronizer stage [$inst getName] drives [llength $loads] pins, not one D pin"
  }
  set second [[lindex $loads 0] getInst]
  dict set first_stages [$inst getName] $second
  dict set second_stages [$second getName] $inst
}

set units [dict create core_clk {} ring_clk {}]
set paired 0
foreach root {core_clk ring_clk} {
  foreach inst [dict get $flops $root] {
    if {[dict exists $second_stages [$inst getName]]} continue
    set members [list $inst]
    if {[dict exists $first_stages [$inst getName]]} {
      lappend members [dict get $first_stages [$inst getName]]
      incr paired
    }
    lassign [$inst getLocation] x y
    dict lappend units $root [list $x $y $members]
  }
}
foreach root {core_clk ring_clk} {
  set listed 0
  foreach unit [dict get $units $root] {
    incr listed [llength [lindex $unit 2]]
  }
  if {$listed != [llength [dict get $flops $root]]} {
    utl::error FLW 913 "$root: [llength [dict get $flops $root]] flops, $listed on chains"
  }
}

# Order each chain
set chains {}
foreach band [scan_bands [dict get $units core_clk] $core_chains] {
  lappend chains [scan_serpentine $band $core_stripes]
}
if {[llength $chains] != $core_chains} {
  utl::error FLW 914 "Core flops split into [llength $chains] chains, not $core_chains"
}
lappend chains [scan_serpentine [dict get $units ring_clk] $ring_stripes]

# Connect scan_in, each SCD to the previous Q, and the last Q to scan_out
set lengths {}
set tail_ties 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 915 "Chain $chain has no scan_in or scan_out port"
  }

  set from [$input getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $from
  }
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *__buf* [[$inst getMaster] getName]]} {
      set from [scan_output_net $block $inst X]
    }
  }

  set length 0
  foreach unit [lindex $chains $chain] {
    foreach inst [lindex $unit 2] {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $from
      set from [scan_output_net $block $inst Q]
      incr length
    }
  }
  lappend lengths $length

  # Move the port's driver from the tie cell onto the chain's last Q
  set port_net [$output getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 916 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match *__buf* [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $from
  } else {
    set tie_net $port_net
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    lassign [[lindex [lindex [lindex $chains $chain] end] 2 end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $port_net
  }

  # Remove the tie cell once nothing else uses it
  if {$tie_net ne $port_net && $tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used && [string match *__conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        incr tail_ties
      }
    }
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net eq $port_net} {
    set tie [$driver getInst]
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used && [string match *__conb* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      incr tail_ties
    }
  }
}

# Report the chains and hold the core chains within 10%
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
puts "Scan: chain lengths $lengths, $paired synchronizers kept in order, $tail_ties tie cells removed"
if {$longest > 1.1 * $shortest} {
  utl::error FLW 917 "Core chains differ by more than 10%: $core_lengths"
}
