set r [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : "/var/cache/galago/r23"}]
set res $r/build/flow/results/sky130hd/galago_ivtc/base
set config $r/build/platform/sky130hd/config.mk
set variables {}
set stream [open $config]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} { dict set variables $name [string trim $value] }
}
close $stream
set libraries [dict get $variables SLOW_LIB_FILES]
while {[regexp {\$\((\w+)\)} $libraries -> name]} {
  set libraries [string map [list "\$($name)" [expr {[dict exists $variables $name] ? [dict get $variables $name] : ""}]] $libraries]
}
define_corners slow
foreach library $libraries { read_liberty -corner slow $library }
set sdc [expr {[info exists ::env(SDCF)] ? $::env(SDCF) : "$r/constraints/func.sdc"}]
if {$::env(STAGE) eq "cts"} {
  read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$res/4_cts.odb"}]
  source $r/build/platform/sky130hd/setRC.tcl
  read_sdc $sdc
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
} elseif {$::env(STAGE) eq "grt"} {
  read_db $res/5_1_grt.odb
  source $r/build/platform/sky130hd/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  read_db $res/6_final.odb
  source $r/build/platform/sky130hd/setRC.tcl
  read_spef $res/6_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
