# Post-CTS against routed setup slack

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/sky130hd/galago_ivtc/base

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out_dir [file normalize [setting SLACK_CORRELATION_DIR $root/build/checks/slack_correlation]]
set development [expr {[setting DEV_GLOBAL_ROUTE 0] eq "1"}]
set endpoint_count [setting SLACK_ENDPOINTS 100]
set tolerance [setting SLACK_TOLERANCE 0.4]

# ---------------------------------------------------------------------------
# Stage session

if {[info exists ::env(SLACK_CORRELATION_STAGE)]} {
  fconfigure stdout -buffering line
  set stage $::env(SLACK_CORRELATION_STAGE)
  set corner slow
  set sdc [setting SDC $root/constraints/func.sdc]
  set config [setting PLATFORM_CONFIG $root/build/platform/sky130hd/config.mk]

  # Expand the corner's Liberty list from the technology set-up
  set variables {}
  set stream [open $config]
  foreach line [split [read $stream] \n] {
    if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} { dict set variables $name [string trim $value] }
  }
  close $stream
  set list_name "[string toupper $corner]_LIB_FILES"
  if {![dict exists $variables $list_name]} { error "$config sets no $list_name" }
  set libraries [dict get $variables $list_name]
  while {[regexp {\$\((\w+)\)} $libraries -> name]} {
    set libraries [string map [list "\$($name)" [expr {[dict exists $variables $name] ? [dict get $variables $name] : ""}]] $libraries]
  }

  define_corners $corner
  foreach library $libraries { read_liberty -corner $corner $library }
  puts "Mode: [expr {[info exists ::env(FLOW_SCAN_FREE)] ? "flow, test inputs free" : "functional"}]"

  if {$stage eq "cts"} {
    # Time the clock tree database as the post-CTS step does
    set odb [setting CTS_ODB $results/4_cts.odb]
    puts "Reading $odb"
    read_db $odb
    source [file join [file dirname $config] setRC.tcl]
    read_sdc $sdc
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $sdc
    estimate_parasitics -placement

    # Take the worst endpoints over every path group
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [$end pin]]
      if {$name ni $names} { lappend names $name }
      if {[llength $names] == $endpoint_count} break
    }
    puts "Taking the [llength $names] worst setup endpoints"
  } else {
    set odb [setting FINAL_ODB $results/6_final.odb]
    set spef [setting FINAL_SPEF $results/6_final.spef]
    puts "Reading $odb"
    read_db $odb
    source [file join [file dirname $config] setRC.tcl]
    if {$::development} {
      puts "DEVELOPMENT: wire parasitics estimated from global routing, the SPEF is not read"
      estimate_parasitics -global_routing
    } else {
      puts "Reading $spef"
      read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Read the endpoints that the clock tree session chose
    set stream [open $::env(SLACK_CORRELATION_CTS)]
    set names {}
    foreach line [split [string trim [read $stream]] \n] { lappend names [lindex [split $line \t] 0] }
    close $stream
    if {[setting SLACK_CORRELATION_EDIT ""] ne ""} {
      puts "Sourcing $::env(SLACK_CORRELATION_EDIT)"
      source $::env(SLACK_CORRELATION_EDIT)
    }
  }

  # Worst setup slack at each endpoint, in ns
  set stream [open $::env(SLACK_CORRELATION_FIGURES) w]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "Endpoint $name is not in $odb"
      puts $stream "$name\tmissing"
      continue
    }
    puts $stream "$name\t[get_property $pin slack_max]"
  }
  close $stream
  exit 0
}

# ---------------------------------------------------------------------------
# Clock tree session, then routed session

set threads [setting THREADS 2]
file mkdir $out_dir
if {$development} { puts "DEVELOPMENT RUN: parasitics from global routing stand in for the SPEF" }
set ::env(SLACK_CORRELATION_CTS) $out_dir/cts_slack.tsv
set failures {}
set slacks {}
foreach stage {cts routed} {
  puts "Stage $stage"
  set figures $out_dir/${stage}_slack.tsv
  file delete $figures
  set ::env(SLACK_CORRELATION_STAGE) $stage
  set ::env(SLACK_CORRELATION_FIGURES) $figures
  set session [open |[list openroad -exit -no_init -threads $threads [info script] 2>@1] r]
  while {[gets $session line] >= 0} { puts "  $stage: $line" }
  if {[catch {close $session} message] || ![file exists $figures]} {
    lappend failures "$stage session failed"
    break
  }
  set stream [open $figures]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name slack
    dict set slacks $name $stage $slack
  }
  close $stream
}

# Compare endpoint by endpoint
set rows {}
set total 0.0
set compared 0
dict for {name stages} $slacks {
  if {![dict exists $stages routed]} continue
  set cts [dict get $stages cts]
  set routed [dict get $stages routed]
  if {![string is double -strict $cts] || ![string is double -strict $routed]} {
    lappend failures "$name: no slack to compare (post-CTS $cts, routed $routed)"
    continue
  }
  set difference [expr {$routed - $cts}]
  set total [expr {$total + $difference}]
  incr compared
  lappend rows [list $name $cts $routed $difference]
}
if {![llength $failures] && $compared != $endpoint_count} {
  lappend failures "compared $compared endpoints, expected $endpoint_count"
}

set rows [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}
}}} $rows]
set stream [open $out_dir/slack_correlation.tsv w]
puts $stream [join {endpoint cts_slack_ns routed_slack_ns difference_ns} \t]
foreach row $rows { puts $stream [join [list [lindex $row 0] {*}[lmap value [lrange $row 1 end] {format %.3f $value}]] \t] }
close $stream

# Report the largest differences
set over 0
foreach row $rows { if {abs([lindex $row 3]) > $tolerance} { incr over } }
puts [format "%-60s %9s %9s %9s" endpoint "post-CTS" routed difference]
foreach row [lrange $rows 0 9] {
  lassign $row name cts routed difference
  puts [format "%-60s %9.3f %9.3f %9.3f" $name $cts $routed $difference]
}
if {$compared} {
  puts [format "Mean offset routed minus post-CTS %.3f ns over %d endpoints, %d beyond %.2f ns" \
    [expr {$total / $compared}] $compared $over $tolerance]
}
puts "Table written to $out_dir/slack_correlation.tsv"
if {$over} { lappend failures "$over endpoints differ by more than $tolerance ns" }

foreach failure $failures { puts "FAIL  $failure" }
if {$development} { puts "NOTE  development run, parasitics from global routing" }
if {[llength $failures]} {
  puts "SLACK_CORRELATION FAIL"
  exit 1
}
puts "SLACK_CORRELATION PASS"
exit 0
