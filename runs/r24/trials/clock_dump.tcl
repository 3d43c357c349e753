# Clock tree report

set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : "/var/cache/galago/r23"}]
set results $root/build/flow/results/sky130hd/galago_ivtc/base

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out_dir [file normalize [setting CLOCK_REPORT_DIR $root/build/checks/clock_report]]
set development [expr {[setting DEV_GLOBAL_ROUTE 0] eq "1"}]

# ---------------------------------------------------------------------------
# Corner session

if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  fconfigure stdout -buffering line
  set corner $::env(CLOCK_REPORT_CORNER)
  set odb [setting FINAL_ODB $results/6_final.odb]
  set spef [setting FINAL_SPEF $results/6_final.spef]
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

  # Load the corner
  define_corners $corner
  foreach library $libraries { read_liberty -corner $corner $library }
  puts "Reading $odb"
  read_db $odb
  source [file join [file dirname $config] setRC.tcl]
  if {[setting DEV_PLACEMENT 0] eq "1"} {
    puts "DEVELOPMENT: wire parasitics estimated from placement, the SPEF is not read"
    estimate_parasitics -placement
  } elseif {$::development} {
    puts "DEVELOPMENT: wire parasitics estimated from global routing, the SPEF is not read"
    estimate_parasitics -global_routing
  } else {
    puts "Reading $spef"
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "Mode: [expr {[info exists ::env(FLOW_SCAN_FREE)] ? "flow, test inputs free" : "functional"}]"
  if {[setting CLOCK_REPORT_EDIT ""] ne ""} {
    puts "Sourcing $::env(CLOCK_REPORT_EDIT)"
    source $::env(CLOCK_REPORT_EDIT)
  }

  # Clock figures are nominal, with the OCV derate removed, so that skew is
  # the spread of the tree itself and not 10% of the insertion delay on top.
  unset_timing_derate
  sta::worst_slack_cmd max

  # Latency in ns of the rising edge at a pin, per clock
  proc latencies {pin side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $clock] || ($side eq "min") == ($time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
    $paths finish
    return $found
  }

  # Figures of one group of clock pins: {clock {count min max skew early_pin late_pin}}
  proc measure {pins} {
    set figures {}
    set unclocked {}
    foreach pin $pins {
      set early [latencies $pin min]
      set late [latencies $pin max]
      if {![dict size $late]} { lappend unclocked [get_full_name $pin] }
      dict for {clock time} $late {
        set low [dict get $early $clock]
        if {[info exists ::env(DUMP)]} { set d [open $::env(DUMP) a]; puts $d "$::dump_group\t$clock\t[get_full_name $pin]\t[format %.3f $low]\t[format %.3f $time]"; close $d }
        if {![dict exists $figures $clock]} {
          dict set figures $clock [list 0 $low $time 0 [get_full_name $pin] [get_full_name $pin]]
        }
        lassign [dict get $figures $clock] count min max skew early_pin late_pin
        if {$low < $min} { set min $low; set early_pin [get_full_name $pin] }
        if {$time > $max} { set max $time; set late_pin [get_full_name $pin] }
        dict set figures $clock [list [incr count] $min $max [expr {$max - $min}] $early_pin $late_pin]
      }
    }
    return [list $figures $unclocked]
  }

  # Sort the register clock pins into flops and macros
  set flop_pins {}
  set macro_pins {}
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      if {[get_property $pin lib_pin_name] eq "clk0"} { lappend macro_pins $pin }
    } else {
      lappend flop_pins $pin
      dict lappend clock_pin_of [get_full_name $cell] $pin
    }
  }
  puts "Found [llength $flop_pins] flop clock pins and [llength $macro_pins] macro clk0 pins"

  # Find the flops next to the data ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set control_ports [concat $clock_ports {core_rst_n ring_rst_n scan_en scan_mode}]
  set port_flops {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $control_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[dict exists $clock_pin_of $name]} { dict set port_flops $name 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set name [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[dict exists $clock_pin_of $name]} { dict set port_flops $name 1 }
    }
  }
  set port_pins {}
  foreach name [dict keys $port_flops] { lappend port_pins {*}[dict get $clock_pin_of $name] }
  puts "Found [llength $port_pins] port flops"

  # Measure the groups
  set rows {}
  foreach {group pins} [list ports $port_pins registers $flop_pins macros $macro_pins] {
    puts "Measuring $group"
    set ::dump_group $group
    lassign [measure $pins] figures unclocked
    if {[llength $unclocked]} {
      puts "[llength $unclocked] $group clock pins have no clock arrival, first [lindex $unclocked 0]"
      lappend rows [list $corner $group unclocked [llength $unclocked] - - - - [lindex $unclocked 0] -]
    }
    dict for {clock values} $figures {
      lassign $values count min max skew early_pin late_pin
      lappend rows [list $corner $group $clock $count [format %.3f $min] [format %.3f $max] [format %.3f $skew] - $early_pin $late_pin]
    }
  }

  # Find the worst transition on each clock network
  foreach clock [all_clocks] {
    set worst -1.0
    set worst_pin ""
    set pins [get_fanout -from [get_property $clock sources] -flat]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    if {$worst_pin ne ""} {
      lappend rows [list $corner slew [get_name $clock] [llength $pins] - - - [format %.3f $worst] $worst_pin -]
    }
  }

  set stream [open $::env(CLOCK_REPORT_FIGURES) w]
  foreach row $rows { puts $stream [join $row \t] }
  close $stream
  exit 0
}

# ---------------------------------------------------------------------------
# One session per corner, since clock latencies of several corners mix

set corners [setting CORNERS {slow fast}]
set threads [setting THREADS 2]
file mkdir $out_dir
if {$development} { puts "DEVELOPMENT RUN: parasitics from global routing stand in for the SPEF" }
set rows {}
set broken {}
foreach corner $corners {
  puts "Corner $corner"
  set figures $out_dir/$corner.tsv
  file delete $figures
  set ::env(CLOCK_REPORT_CORNER) $corner
  set ::env(CLOCK_REPORT_FIGURES) $figures
  set session [open |[list openroad -exit -no_init -threads $threads [info script] 2>@1] r]
  while {[gets $session line] >= 0} { puts "  $corner: $line" }
  if {[catch {close $session} message] || ![file exists $figures]} {
    puts "Corner $corner: session failed"
    lappend broken $corner
    continue
  }
  set stream [open $figures]
  foreach line [split [string trim [read $stream]] \n] { lappend rows [split $line \t] }
  close $stream
}
unset ::env(CLOCK_REPORT_CORNER) ::env(CLOCK_REPORT_FIGURES)

# Bars in ns, group and clock as in the table; an empty bar is reported only
set bars [list \
  ports * [setting CLOCK_SKEW_PORT_MAX 0.3] \
  registers core_clk [setting CLOCK_SKEW_CORE_MAX 0.5] \
  registers ring_clk [setting CLOCK_SKEW_RING_MAX ""] \
  macros * [setting CLOCK_SKEW_MACRO_MAX ""] \
  slew * [setting CLOCK_SLEW_MAX 1.5]]

# Judge every row
set failures {}
set table {}
lappend table [format "%-6s %-9s %-9s %6s %8s %8s %7s %7s %6s  %s" corner group clock pins "min ns" "max ns" "skew" "slew" "bar" result]
foreach row $rows {
  lassign $row corner group clock count min max skew slew early_pin late_pin
  set bar ""
  foreach {bar_group bar_clock value} $bars {
    if {$group eq $bar_group && [string match $bar_clock $clock] && $clock ne "unclocked"} { set bar $value }
  }
  set figure [expr {$group eq "slew" ? $slew : $skew}]
  if {$clock eq "unclocked"} {
    set result "FAIL no clock at $early_pin"
    lappend failures "$corner $group: $count pins without a clock"
  } elseif {$bar eq ""} {
    set result "reported"
  } elseif {$figure <= $bar} {
    set result "pass"
  } else {
    set result [expr {$group eq "slew" ? "FAIL at $early_pin" : "FAIL $early_pin to $late_pin"}]
    lappend failures "$corner $group $clock [expr {$group eq "slew" ? "slew" : "skew"}] $figure ns over the bar of $bar ns"
  }
  lappend table [format "%-6s %-9s %-9s %6s %8s %8s %7s %7s %6s  %s" $corner $group $clock $count $min $max $skew $slew \
    [expr {$bar eq "" ? "-" : $bar}] $result]
}

# Every figure must be there at every corner
foreach corner $corners {
  if {$corner in $broken} { lappend failures "$corner: no figures, the session failed"; continue }
  foreach {group clock} {ports core_clk ports ring_clk registers core_clk registers ring_clk macros core_clk slew core_clk slew ring_clk} {
    set present 0
    foreach row $rows {
      if {[lindex $row 0] eq $corner && [lindex $row 1] eq $group && [lindex $row 2] eq $clock} { set present 1 }
    }
    if {!$present} { lappend failures "$corner $group $clock: figure missing" }
  }
}

set stream [open $out_dir/clock_report.txt w]
if {$development} { puts $stream "Development run: parasitics from global routing, not from the SPEF" }
foreach line $table { puts $line; puts $stream $line }
close $stream
puts "Table written to $out_dir/clock_report.txt"

foreach failure $failures { puts "FAIL  $failure" }
if {$development} { puts "NOTE  development run, parasitics from global routing" }
if {[llength $failures]} {
  puts "CLOCK_REPORT FAIL"
  exit 1
}
puts "CLOCK_REPORT PASS"
exit 0
