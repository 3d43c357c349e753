# ECO round on the routed database

# Repairs what sign-off still finds on the routed, extracted design: slew and
# capacitance, hold, and antennas. It reads the routed database with the
# parasitics that sign-off extracted for each corner, so that repair sees the
# same numbers, then routes only the nets that changed. The database before the
# round is kept as 5_route_pre_eco.odb, and 5_route.odb is written in its
# place, so that the flow's finishing steps make the GDS and final views.
# The round is not yet part of make signoff: on the r2 database it repaired
# 7 capacitance and most slew misses and 2 hold endpoints, and the detailed
# route then stopped with DRT-1231 (a pin without an access point).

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

# Repair slew and load, then hold
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Route again every net whose pins changed
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
repair_antennas -iterations 3 -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
