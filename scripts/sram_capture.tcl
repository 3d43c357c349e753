# SRAM read data capture check

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/sky130hd/galago_ivtc/base

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# dout0 goes unknown 1 ns after clk0 rises in the typical-only view. Use
# 0.9 ns, which takes off the 10% early margin that the SDC gives the SRAM
# cells, at every corner. It matters at the fast corner and is pessimistic
# at the slow one.
set invalid_time 0.9

set out_dir [file normalize [setting SRAM_CAPTURE_DIR $root/build/checks/sram_capture]]
set development [expr {[setting DEV_GLOBAL_ROUTE 0] eq "1"}]

# ---------------------------------------------------------------------------
# Corner session

if {[info exists ::env(SRAM_CAPTURE_CORNER)]} {
  fconfigure stdout -buffering line
  set corner $::env(SRAM_CAPTURE_CORNER)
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
  puts "Mode: [expr {[info exists ::env(FLOW_SCAN_FREE)] ? "flow, test inputs free" : "functional"}]"
  if {[setting SRAM_CAPTURE_EDIT ""] ne ""} {
    puts "Sourcing $::env(SRAM_CAPTURE_EDIT)"
    source $::env(SRAM_CAPTURE_EDIT)
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Arrival in ns of a transition at a pin launched by a rising clock edge:
  # {clock {time path_pins}}, the earliest or latest per clock
  proc clock_arrivals {pin transition side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $clock] || ($side eq "min") == ($time < [lindex [dict get $found $clock] 0])} {
        dict set found $clock [list $time [$path pins]]
      }
    }
    $paths finish
    return $found
  }

  # Earliest or latest data arrival in ns at a pin, over both transitions
  proc data_arrival {pin side pick} {
    set times {}
    foreach transition {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
      set best ""
      while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e9}]
        if {$best eq "" || ($side eq "min") == ($time < $best)} { set best $time }
      }
      $paths finish
      if {$best ne ""} { lappend times $best }
    }
    if {![llength $times]} { error "no arrival at [get_full_name $pin]" }
    return [tcl::mathfunc::$pick {*}$times]
  }

  # Reconvergence pessimism at the last pin that two clock paths share
  proc common_crpr {early_pins late_pins clock} {
    set early_pins [lreverse $early_pins]
    set late_pins [lreverse $late_pins]
    set common ""
    foreach early $early_pins late $late_pins {
      if {$early ne $late} break
      set common $early
    }
    if {$common eq ""} { return [list 0.0 none] }
    set crprs {}
    foreach transition {rise fall} {
      set early [clock_arrivals $common $transition min]
      set late [clock_arrivals $common $transition max]
      if {[dict exists $early $clock] && [dict exists $late $clock]} {
        lappend crprs [expr {[lindex [dict get $late $clock] 0] - [lindex [dict get $early $clock] 0]}]
      }
    }
    if {![llength $crprs]} { return [list 0.0 [get_full_name $common]] }
    return [list [tcl::mathfunc::min {*}$crprs] [get_full_name $common]]
  }

  # Flop data and clock pins
  set data_pins {}
  foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] { dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin }

  set macros [get_cells -quiet -filter "ref_name=~sky130_sram_*" *]
  puts "Found [llength $macros] SRAM macros"
  set rows {}
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set outputs [get_pins -of_objects $macro -filter "lib_pin_name=~dout0*"]
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name==clk0"]

    # Find the flops whose data comes from dout0
    set captures {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $data_pins [get_full_name $pin]] && [get_full_name $cell] ne $macro_name} { lappend captures $pin }
    }
    puts "$macro_name: [llength $captures] capture flops"
    if {![llength $captures]} {
      lappend rows [list $corner $macro_name none - - - - - - -]
      continue
    }

    set clk0 [clock_arrivals $clock_pin rise min]
    if {![dict size $clk0]} { error "$macro_name/clk0 has no rising clock arrival" }
    set ends [find_timing_paths -path_delay min -from $outputs -to $captures \
      -endpoint_path_count 1 -group_path_count [expr {2 * [llength $captures]}]]
    set seen {}
    foreach end $ends {
      set data_pin [$end pin]
      set data_name [get_full_name $data_pin]
      if {[dict exists $seen $data_name]} continue
      dict set seen $data_name 1
      set register [get_full_name [get_cells -of_objects $data_pin]]
      set hold [expr {[$end margin] * 1e9}]

      # Wire and logic from the macro pin, against its later transition
      set source ""
      foreach pin [[$end path] pins] {
        if {[get_full_name [get_cells -quiet -of_objects $pin]] eq $macro_name} { set source $pin; break }
      }
      if {$source eq ""} { error "$data_name: the hold path does not start at $macro_name" }
      set wire [expr {[$end data_arrival_time] * 1e9 - [data_arrival $source min max]}]

      # The margin takes the OCV derates of the SDC and CRPR, but not its hold uncertainty
      dict for {clock launch} $clk0 {
        lassign $launch clk0_time clk0_pins
        set capture [clock_arrivals [dict get $clock_pin_of $register] rise max]
        if {![dict exists $capture $clock]} { error "$register has no $clock arrival" }
        lassign [dict get $capture $clock] capture_time capture_pins
        lassign [common_crpr $clk0_pins $capture_pins $clock] crpr common
        set margin [expr {$clk0_time + $::invalid_time + $wire - ($capture_time + $hold - $crpr)}]
        lappend rows [list $corner $macro_name $register [format %.3f $margin] [format %.3f $clk0_time] \
          [format %.3f $capture_time] [format %.3f $hold] [format %.3f $wire] [format %.3f $crpr] $common]
      }
    }
    if {[dict size $seen] != [llength $captures]} {
      error "$macro_name: hold paths to [dict size $seen] of [llength $captures] capture flops"
    }
  }

  set stream [open $::env(SRAM_CAPTURE_FIGURES) w]
  foreach row $rows { puts $stream [join $row \t] }
  close $stream
  exit 0
}

# ---------------------------------------------------------------------------
# One session per corner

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
  set ::env(SRAM_CAPTURE_CORNER) $corner
  set ::env(SRAM_CAPTURE_FIGURES) $figures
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
unset ::env(SRAM_CAPTURE_CORNER) ::env(SRAM_CAPTURE_FIGURES)

# Worst margin per macro and corner
set failures {}
foreach corner $broken { lappend failures "$corner: no figures, the session failed" }
set worst {}
set counts {}
foreach row $rows {
  lassign $row corner macro register margin
  if {$register eq "none"} {
    lappend failures "$corner $macro: no capture flops found"
    continue
  }
  dict incr counts "$corner $macro"
  if {![dict exists $worst "$corner $macro"] || $margin < [lindex [dict get $worst "$corner $macro"] 3]} {
    dict set worst "$corner $macro" $row
  }
}
foreach corner $corners {
  if {$corner ni $broken && ![llength [lsearch -all -index 0 $rows $corner]]} { lappend failures "$corner: no macros found" }
}

set format "%-6s %-30s %5s %8s %7s %8s %7s %6s %6s  %-6s %s"
set table [list [format $format corner macro flops "margin" clk0 capture hold wire crpr result "worst flop"]]
dict for {key row} $worst {
  lassign $row corner macro register margin clk0 capture hold wire crpr common
  set result [expr {$margin < 0 ? "FAIL" : "pass"}]
  if {$margin < 0} { lappend failures "$corner $macro: margin $margin ns at $register" }
  lappend table [format $format $corner $macro [dict get $counts $key] $margin $clk0 $capture $hold $wire $crpr $result $register]
}

set stream [open $out_dir/sram_capture.tsv w]
puts $stream [join {corner macro flop margin_ns clk0_ns capture_clock_ns hold_ns wire_ns crpr_ns common_pin} \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream
set stream [open $out_dir/sram_capture.txt w]
if {$development} { puts $stream "Development run: parasitics from global routing, not from the SPEF" }
set legend "Margin = clk0 + $invalid_time + wire - (capture clock + hold - CRPR), in ns"
puts $legend
puts $stream $legend
foreach line $table { puts $line; puts $stream $line }
close $stream
puts "Written $out_dir/sram_capture.txt and sram_capture.tsv"

foreach failure $failures { puts "FAIL  $failure" }
if {$development} { puts "NOTE  development run, parasitics from global routing" }
if {[llength $failures]} {
  puts "SRAM_CAPTURE FAIL"
  exit 1
}
puts "SRAM_CAPTURE PASS"
exit 0
