# Wire per layer for the RC fit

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
read_db $env(RC_FIT_ODB)

# Take the global route or the detailed route
set source routed
if {[info exists env(RC_FIT_SOURCE)] && $env(RC_FIT_SOURCE) ne ""} {
  set source $env(RC_FIT_SOURCE)
}
if {$source ni {routed global}} {
  fail "RC_FIT_SOURCE must be routed or global, not $source"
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
