# ECO round on the routed database

proc eco_fail {message} {
  utl::error FLW 910 "eco: $message"
}

proc need_file {path} {
  if {![file exists $path]} {
    eco_fail "missing file $path"
  }
}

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

# Repair slew and load, then hold
global_route -start_incremental
# Small margins: the parasitics are sign-off's own. The back end's 50% slew
# margin here resized 9,089 cells of the r3 database in one round.
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set eco_cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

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
