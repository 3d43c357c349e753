# Wire per layer, or Steiner length per net, for the RC fit

proc fail {message} {
  puts "rc_fit: $message"
  exit 1
}

foreach name {RC_FIT_ODB RC_FIT_WIRES} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $env(RC_FIT_ODB)]} {
  fail "missing file $env(RC_FIT_ODB)"
}

# Take the global route, the detailed route or the placement estimate
set source routed
if {[info exists env(RC_FIT_SOURCE)] && $env(RC_FIT_SOURCE) ne ""} {
  set source $env(RC_FIT_SOURCE)
}
if {$source ni {routed global placement}} {
  fail "RC_FIT_SOURCE must be routed, global or placement, not $source"
}

# The placement estimate needs the timer, so read the Liberty first
if {$source eq "placement"} {
  if {![info exists env(RC_FIT_LIBERTY)] || [llength $env(RC_FIT_LIBERTY)] == 0} {
    fail "RC_FIT_LIBERTY is not set"
  }
  foreach path $env(RC_FIT_LIBERTY) {
    if {![file isfile $path]} {
      fail "missing file $path"
    }
    read_liberty $path
  }
}
read_db $env(RC_FIT_ODB)

# Placement: the horizontal and vertical Steiner length of each net, as
# estimate_parasitics -placement builds it, read back as wire capacitance at
# a known 0.1 fF per um in one direction and none in the other
proc steiner_lengths {horizontal vertical} {
  set unit_cap 1.0e-4
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance 1.0e-3 -v_resistance 1.0e-3 \
      -h_capacitance [expr {$horizontal * $unit_cap}] -v_capacitance [expr {$vertical * $unit_cap}]
  }
  estimate_parasitics -placement
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL" || $timing_net eq ""} {
      fail "net [$net getName] has no timing net"
    }
    dict set lengths [$net getName] [expr {[$timing_net wire_capacitance [sta::cmd_scene] max] * 1e12 / $unit_cap}]
  }
  return $lengths
}

if {$source eq "placement"} {
  set horizontal [steiner_lengths 1 0]
  set vertical [steiner_lengths 0 1]
  set stream [open $env(RC_FIT_WIRES) w]
  puts $stream [join {net type signal_h signal_v clock_h clock_v} "\t"]
  set count 0
  dict for {name length} $horizontal {
    set pair [list [format %.3f $length] [format %.3f [dict get $vertical $name]]]
    set type [[[ord::get_db_block] findNet $name] getSigType]
    if {$type eq "CLOCK"} {
      set row [concat [list $name $type 0.000 0.000] $pair]
    } else {
      set row [concat [list $name $type] $pair [list 0.000 0.000]]
    }
    puts $stream [join $row "\t"]
    incr count
  }
  close $stream
  puts "rc_fit: wrote $count nets from the placement estimate to $env(RC_FIT_WIRES)"
  exit 0
}
if {$source eq "global" && ![grt::have_routes]} {
  fail "no global routes in $env(RC_FIT_ODB)"
}

# Collect routing and cut layers
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set columns {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    lappend columns $layer
  }
}

# Write routing lengths in um and cut counts
set stream [open $env(RC_FIT_WIRES) w]
set header [list net type]
foreach layer $columns {
  lappend header [$layer getName]
}
puts $stream [join $header "\t"]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {$source eq "global"} {
    set lengths [grt::route_layer_lengths $net]
  } elseif {[$net getWire] ne "NULL"} {
    set lengths [drt::route_layer_lengths [$net getWire]]
  } else {
    continue
  }
  set row [list [$net getName] [$net getSigType]]
  foreach layer $columns {
    set value [lindex $lengths [$layer getNumber]]
    if {[$layer getRoutingLevel] > 0} {
      lappend row [format %.3f [expr {double($value) / $per_micron}]]
    } else {
      lappend row $value
    }
  }
  puts $stream [join $row "\t"]
  incr count
}
close $stream
puts "rc_fit: wrote $count nets from the $source wires to $env(RC_FIT_WIRES)"
