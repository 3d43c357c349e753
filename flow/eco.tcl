# ECO round on the routed database

# Repairs what sign-off still finds on the routed, extracted design: slew and
# capacitance, hold, and antennas. It reads the routed database with the
# parasitics that sign-off extracted for each corner, so that repair sees the
# same numbers, then routes only the nets that changed. The database before the
# round is kept as 5_route_pre_eco.odb, and 5_route.odb is written in its
# place, so that the flow's finishing steps make the GDS and final views.
# On the r2 database it repaired 7 capacitance and most slew misses and 2
# hold endpoints, and the detailed route then stopped with DRT-1231 (a pin
# without an access point). On the r3 database, with the neighbours' nets
# freed as well, it resized 25 cells and routed 496 nets again, but the
# detailed route started from 58,714 violations that did not fall in two
# iterations, stopped with DRT-1231, and after the retry began from 116,658.
# The round is therefore not part of make signoff.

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

# Cells whose boxes meet a window, in database units, from a grid of bins
set eco_bin [expr {50 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $eco_bin}]} {$bx <= [$box xMax] / $eco_bin} {incr bx} {
    for {set by [expr {[$box yMin] / $eco_bin}]} {$by <= [$box yMax] / $eco_bin} {incr by} {
      lappend eco_bins($bx,$by) $inst
    }
  }
}
proc eco_insts_in {x0 y0 x1 y1} {
  set found {}
  for {set bx [expr {$x0 / $::eco_bin}]} {$bx <= $x1 / $::eco_bin} {incr bx} {
    for {set by [expr {$y0 / $::eco_bin}]} {$by <= $y1 / $::eco_bin} {incr by} {
      if {![info exists ::eco_bins($bx,$by)]} continue
      foreach inst $::eco_bins($bx,$by) {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

# Repair slew and load, then hold
global_route -start_incremental
# Small margins: the parasitics are sign-off's own. The back end's 50% slew
# margin here resized 9,089 cells of the r3 database in one round.
set eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set eco_cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Route again every net whose pins changed, and the nets of the cells beside
# each new, resized or moved cell: on the r2 database the router stopped with
# DRT-1231 (a pin without an access point) at place5504/X, a cell that the
# round had not touched, whose pin access the new neighbours had changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {![info exists placed($name)] || $placed($name) ne $now} { lappend changed $inst }
}
set halo [expr {5 * [$block getDbUnitsPerMicron]}]
set neighbour_nets {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [eco_insts_in $x0 $y0 $x1 $y1] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set neighbour_nets [$net getName] 1 }
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net] && ![dict exists $neighbour_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [llength $changed] cells new, resized or moved; $touched nets to route again"
global_route -end_incremental
repair_antennas -iterations 3 -ratio_margin 30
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
check_antennas

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
