# experiment: post-CTS slack of a tree database with optional RC override against a routed slack table
source [file join [file dirname [info script]] path_setup.tcl]
set out $::env(OUT)
if {$::env(STAGE) eq "final"} {
  set s [open $out w]
  foreach pin [concat [all_registers -data_pins] [get_pins -quiet */GATE]] {
    set sl [get_property $pin slack_max]
    if {$sl ne "INF" && $sl < 5} { puts $s "[get_full_name $pin]\t$sl" }
  }
  close $s
  exit
}
if {[info exists ::env(RC_EXTRA)]} {
  source $::env(RC_EXTRA)
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
}
set s [open $out w]
set names {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {$name ni $names} { lappend names $name; puts $s "$name\t[get_property [$end pin] slack_max]" }
  if {[llength $names] == 100} break
}
close $s
