source [file join [file dirname [info script]] path_setup.tcl]
# flow-mode constraints, as the tree step repairs
set R /var/cache/galago/r23/build/flow/results/sky130hd/galago_ivtc/base
read_sdc $R/4_cts.sdc
estimate_parasitics -placement
set_dont_use [get_lib_cells {*/*dlygate* */*dlymetal* */*clkdlybuf* */*probe* */*lpflow* */*clkbuf_1 */*clkinv* */*clkbuf_16}]
repair_timing -setup -setup_margin $::env(MARGIN) -repair_tns 100 {*}$::env(EXTRA) -verbose
# back to the functional constraints for the figure
read_sdc $sdc
estimate_parasitics -placement
set s [open $::env(OUT) w]
set names {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {$name ni $names} { lappend names $name; puts $s "$name\t[get_property [$end pin] slack_max]" }
  if {[llength $names] == 100} break
}
close $s
puts "place6649: [[ord::get_db_block] findInst place6649]"
