source [file join [file dirname [info script]] path_setup.tcl]
set s [open $::env(OUT) w]
set names {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {$name ni $names} { lappend names $name; puts $s "$name\t[get_property [$end pin] slack_max]" }
  if {[llength $names] == 100} break
}
close $s
