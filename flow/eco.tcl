# ECO round on the routed database

proc eco_fail {message} {
  utl::error FLW 910 "eco: $message"
}

proc need_file {path} {
  if {![file exists $path]} {
    eco_fail "missing file $path"
  }
}

source $::env(FLOW_DIR)/hold_repair.tcl

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set parasitics $::env(ECO_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
foreach path [list $results/5_route.odb $parasitics/ss_100C_1v60.spef $parasitics/ff_n40C_1v95.spef] {
  need_file $path
}

# Load both corners, as the flow does
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $results/5_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Keep the database before the round. The round writes 5_route.odb in its
# place, so that the flow's finishing steps make the GDS and final views.
file copy -force $results/5_route.odb $results/5_route_pre_eco.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $parasitics/ss_100C_1v60.spef
read_spef -corner fast $parasitics/ff_n40C_1v95.spef
set_dont_use $::env(DONT_USE_CELLS)

# Report where the round starts
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Keep every placed cell in place, so that only new and resized cells move
# With the cells unlocked and 32 diodes inserted in the r9 database, the
# legalizer moved cells under existing wires, and the router's first pass
# found 1,146 violations.
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Record each net's pins, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set before([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
  set placed([$inst getName]) "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Port-register stages on sign-off's parasitics (flow/port_stages.tcl)
if {[info exists ::env(ECO_PORT_STAGES)] && $::env(ECO_PORT_STAGES)} {
  source $::env(FLOW_DIR)/port_stages.tcl
  port_stage_insert
}

# Nets over the slew or load limit, by the report's pin names
proc eco_limit_nets {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [$pin net]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]
    }
    if {$net eq "NULL" || $net eq ""} {
      eco_fail "the limit report names $name, which has no net"
    }
    dict set nets [[sta::sta_to_db_net $net] getName] 1
  }
  return [dict keys $nets]
}

proc eco_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Size up the driver of a slow clock net, or split the net with a clone of it
proc eco_clock_net {net index} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*__(sdlclkp|clkbuf|clkinv)_)(\d+)$} $master -> family kind size]} { return "" }

  # Size up, when the family has a larger cell that the flow may use
  foreach larger {1 2 4 8 16} {
    if {$larger <= $size} continue
    set candidate [[ord::get_db] findMaster $family$larger]
    if {$candidate eq "NULL"} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $family$larger]} { set barred 1 }
    }
    if {$barred} continue
    $inst swapMaster $candidate
    return "[$inst getName] sized up from $master to $family$larger"
  }

  # Split the loads in two along the longer side of their spread
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[eco_point $iterm]] }
  }
  if {[llength $loads] < 2} {
    eco_fail "[$net getName] is over its limit with one load, which a clone cannot split"
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [eco_point $driver] dx dy
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set centres {}
  set distances {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    lappend centres [list $cx $cy]
    lappend distances [expr {abs($cx - $dx) + abs($cy - $dy)}]
  }
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  lassign [lindex $centres $far] cx cy

  # Clone the driver half way to the farther half, fed as the driver is
  set clone [odb::dbInst_create $block [$inst getMaster] "eco_clock_clone_$index"]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set out [odb::dbNet_create $block "eco_clock_net_$index"]
  $out setSigType CLOCK
  foreach load [lindex $groups $far] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $out
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $out
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 20000, ($dx + $cx) / 2))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 4000, ($dy + $cy) / 2))}]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return "[$net getName] split: [llength [lindex $groups $far]] of [llength $loads] loads moved to [$clone getName] ($master)"
}

# Repair slew and load, then hold
global_route -start_incremental
# Small margins: the parasitics are sign-off's own. The back end's 50% slew
# margin here resized 9,089 cells of the r3 database in one round.
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set eco_cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
set over_limit [eco_limit_nets]
puts "eco: [llength $over_limit] nets over the slew or load limit"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Repair the clock nets that are still over
# repair_design leaves clock nets alone. On the r15 database the round
# passed a clock gate's net at 0.93 ns against the 0.75 ns limit, and ended
# with nothing to repair.
set clock_index 0
if {![info exists ::env(ECO_CLOCK_NETS)] || $::env(ECO_CLOCK_NETS)} {
  foreach name $over_limit {
    set net [$block findNet $name]
    if {$before($name) ne [net_signature $net]} continue
    set done [eco_clock_net $net [incr clock_index]]
    if {$done ne ""} { puts "eco: $done" }
  }
}

# Stop on a net over the limit that no repair touched
set untouched {}
foreach name $over_limit {
  if {$before($name) eq [net_signature [$block findNet $name]]} { lappend untouched $name }
}
if {[llength $untouched]} {
  eco_fail "[llength $untouched] nets over the slew or load limit were not repaired: [lrange $untouched 0 9]"
}

repair_hold_cells -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# Free the cells that the repair resized
# A resized cell keeps the LOCKED status of its old master, and the
# legalizer would leave it over its neighbours. On r13 the eight cells
# that the repair sized up moved by at most 2.7 um once freed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] resized from [lindex $placed($name) 0] to [[$inst getMaster] getName]"
  }
}

# Place only the new and resized cells, beside the locked ones
detailed_placement
if {[catch {check_placement -verbose} message]} {
  eco_fail "placement is not legal after the repair: $message"
}

# Route again every net whose pins changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {![info exists placed($name)] || $placed($name) ne $now} { lappend changed $inst }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [llength $changed] cells new, resized or moved; $touched nets to route again"

# Leave the database as it is when the repair changed nothing. A route of
# the unchanged r12 database started from 557 violations that the router
# reads back from it, and its clean-up left an antenna violation behind.
if {![llength $changed] && !$touched} {
  puts "eco: nothing to repair, 5_route.odb is left unchanged"
  exit 0
}
global_route -end_incremental
# Repair antennas only after the detailed route. Here repair_antennas writes
# the global route of every net without wires into the database as wires,
# off the grid and over the rails, and the router takes them for routed
# wires: the 36 nets of the r13 round gave about 3,950 violations that 30
# passes did not clear.

# Route the touched nets
# The router can still stop with DRT-1231 at a pin that no edit touched (on
# r3: clkbuf_1_0__f__35024_/X). The sky130hd closing notes met the same: the
# wires of those nets are destroyed as well and the route is run again. The
# pin names are read from this run's log, since the error that reaches Tcl
# carries only the message number.
set eco_log [file join $::env(LOG_DIR) "[expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "eco"}].log"]
set eco_seen {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} break
  if {![string match *DRT-1231* $message] || $attempt >= 6} {
    eco_fail "detailed route stopped: $message (attempt $attempt)"
  }
  set stream [open $eco_log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set freed 0
  foreach {match pin} $pins {
    if {[dict exists $eco_seen $pin]} continue
    dict set eco_seen $pin 1
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      eco_fail "DRT-1231 names $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  if {!$freed} {
    eco_fail "DRT-1231 again with no new pin to free (attempt $attempt)"
  }
  puts "eco: attempt $attempt stopped with DRT-1231; $freed more nets to route again"
}

# Repair antennas that the route broke, and route again
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  puts "eco: antenna violations after the route, repair round $round"
  repair_antennas -iterations 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
if {[check_antennas]} { eco_fail "antenna violations remain after the route" }

# Stop on any violation that the router left
need_file $::env(REPORTS_DIR)/5_eco_drc.rpt
set stream [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set left [regexp -all {violation type:} [read $stream]]
close $stream
if {$left} { eco_fail "detailed route left $left violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt" }

# Release the cells that the round held
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
