# Net capacitance correlation

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc project_path {path} {
  return [file normalize [file join $::project $path]]
}

proc fail {message} {
  puts "cap: $message"
  puts "CAP CORRELATION FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

proc number {text what} {
  if {![string is double -strict $text]} {
    fail "cannot parse $what '$text'"
  }
  return $text
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Signal nets of the block, supplies left out
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Total length on the routing layers from a per-layer list
proc routed_length {layer_lengths} {
  set total 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      set total [expr {$total + [lindex $layer_lengths [$layer getNumber]]}]
    }
  }
  return [um $total]
}

proc read_liberty_files {files} {
  if {[llength $files] == 0} {
    fail "no Liberty files"
  }
  foreach path $files {
    need_file $path
    read_liberty $path
  }
}

proc femtofarads {net kind} {
  return [expr {[$net $kind [sta::cmd_scene] max] * 1e15}]
}

# Total capacitance of every net in a SPEF file, in fF
proc read_spef_totals {path table_name} {
  upvar 1 $table_name table
  set stream [open $path r]
  set scale ""
  set in_map 0
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      *C_UNIT {
        set unit [string toupper [lindex $fields 2]]
        set factors {FF 1.0 PF 1e3 NF 1e6 UF 1e9}
        if {![dict exists $factors $unit]} {
          fail "unknown capacitance unit in $path: $line"
        }
        set scale [expr {[number [lindex $fields 1] "unit in $path"] * [dict get $factors $unit]}]
      }
      *NAME_MAP {
        set in_map 1
      }
      *D_NET {
        set in_map 0
        if {$scale eq ""} {
          fail "no *C_UNIT before the first net in $path"
        }
        set name [lindex $fields 1]
        if {[info exists map($name)]} {
          set name $map($name)
        }
        regsub -all {\\(.)} $name {\1} name
        set total [number [lindex $fields 2] "total capacitance of $name in $path"]
        set table($name) [expr {$total * $scale}]
      }
      default {
        if {$in_map && [llength $fields] == 2} {
          set map([lindex $fields 0]) [lindex $fields 1]
        }
      }
    }
  }
  close $stream
  if {[array size table] == 0} {
    fail "no nets in $path"
  }
}

# Net names as one key on both sides: the database and the global-route table
# keep the escapes of bus brackets (cfg\[0\]), and the SPEF reader drops them
proc net_key {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

# Any Tcl error below ends as a failure, with the verdict as the last line
if {[catch {
  # Inputs
  set results [project_path [setting CAP_RESULTS build/flow/results/sky130hd/galago_ivtc/base]]
  set grt_odb [project_path [setting CAP_GRT_ODB $results/5_1_grt.odb]]
  set final_odb [project_path [setting CAP_FINAL_ODB $results/6_final.odb]]
  set spef [project_path [setting CAP_SPEF $results/6_final.spef]]
  set set_rc [project_path [setting CAP_SET_RC build/platform/sky130hd/setRC.tcl]]
  set out [project_path [setting CAP_OUT build/checks/cap_correlation]]
  set default_liberty [concat \
    /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    [lsort [glob -nocomplain [project_path build/platform/sky130hd/lib]/*.lib]]]
  set liberty {}
  foreach path [setting CAP_LIBERTY $default_liberty] {
    lappend liberty [project_path $path]
  }

  # Limits
  set min_length [number [setting CAP_MIN_LENGTH 100.0] "minimum length"]
  set tolerance [number [setting CAP_TOLERANCE 0.10] "tolerance"]
  set pass_fraction [number [setting CAP_PASS_FRACTION 0.90] "pass fraction"]
  set max_unmatched [number [setting CAP_MAX_UNMATCHED 0.01] "unmatched fraction"]

  # Global-route side
  # This side runs in its own openroad process, because one process holds only
  # one database and one set of parasitics.
  if {[setting CAP_SIDE ""] eq "global"} {
    set table [setting CAP_TABLE ""]
    read_liberty_files $liberty
    need_file $grt_odb
    need_file $set_rc
    read_db $grt_odb
    source $set_rc

    # Stop when the database holds no global routes
    # A guide file is no substitute, because the router loads it without the
    # segments that parasitics estimation needs (GRT-0008) and the estimate
    # then comes out short or zero.
    if {![grt::have_routes]} {
      fail "no global routes in $grt_odb"
    }
    estimate_parasitics -global_routing

    # Write every signal net
    set stream [open $table w]
    puts $stream "net\ttype\tlength_um\tpin_ff\twire_ff\trule"
    set count 0
    foreach db_net [signal_nets] {
      set name [$db_net getName]
      set net [sta::find_net $name]
      if {$net eq "NULL" || $net eq ""} {
        fail "net $name has no timing net"
      }
      set length [routed_length [grt::route_layer_lengths $db_net]]
      set rule [$db_net getNonDefaultRule]
      set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
      puts $stream [format "%s\t%s\t%.3f\t%.6f\t%.6f\t%s" $name [$db_net getSigType] $length \
        [femtofarads $net pin_capacitance] [femtofarads $net wire_capacitance] $rule_name]
      incr count
    }
    close $stream
    puts "cap: wrote $count global-route nets to $table"
    exit 0
  }

  file mkdir $out
  foreach path [concat $liberty [list $grt_odb $set_rc $final_odb $spef]] {
    need_file $path
  }

  # Run the global-route side
  set global_table $out/global.tsv
  set global_log $out/global.log
  file delete -force $global_table
  puts "cap: global route from $grt_odb"
  set env(CAP_SIDE) global
  set env(CAP_TABLE) $global_table
  if {[catch {exec [info nameofexecutable] -exit -no_init -threads 2 $script >& $global_log} message]} {
    puts "cap: global-route side failed, see $global_log"
    catch {puts [exec tail -n 5 $global_log]}
    fail "global-route side did not finish"
  }
  unset env(CAP_SIDE)
  need_file $global_table

  # Read the global-route table
  set stream [open $global_table r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      fail "global-route table line not understood: $line"
    }
    lassign $fields name type length pin_cap wire_cap rule
    number $length "length of $name"
    number $pin_cap "pin capacitance of $name"
    number $wire_cap "wire capacitance of $name"
    set global([net_key $name]) [list $length $pin_cap $wire_cap]
    # Class of the net for the breakdown: signal, clock, or clock under a non-default rule
    if {$type eq "CLOCK"} {
      set class([net_key $name]) [expr {$rule eq "-" ? "clock" : "clock under a rule"}]
    } else {
      set class([net_key $name]) [expr {$rule eq "-" ? "signal" : "signal under a rule"}]
    }
  }
  close $stream
  puts "cap: [array size global] global-route nets read"

  # Read the extracted totals
  # The totals come from the SPEF text rather than from read_spef, because
  # the timer reports no wire capacitance for nets that leave a hierarchical
  # module in a hierarchical database.
  puts "cap: extraction from $spef"
  read_spef_totals $spef extracted
  puts "cap: [array size extracted] extracted nets read"
  read_db $final_odb

  # Match nets by name
  set compared {}
  set global_only {}
  set extracted_only {}
  set selected 0
  foreach db_net [signal_nets] {
    set name [net_key [$db_net getName]]
    set routed 0.0
    if {[$db_net getWire] ne "NULL"} {
      set routed [routed_length [drt::route_layer_lengths [$db_net getWire]]]
    }
    set present($name) 1
    if {![info exists global($name)]} {
      if {$routed > $min_length} {
        lappend extracted_only $name
      }
      continue
    }
    lassign $global($name) length pin_cap grt_cap
    if {$length <= $min_length} {
      continue
    }
    incr selected
    if {![info exists extracted($name)]} {
      lappend global_only $name
      continue
    }
    set rcx_cap $extracted($name)
    set error [expr {($grt_cap - $rcx_cap) / $rcx_cap}]
    set total_error [expr {($grt_cap - $rcx_cap) / ($rcx_cap + $pin_cap)}]
    lappend compared [list $name $length $routed $grt_cap $rcx_cap $error $pin_cap $total_error [expr {abs($error)}]]
  }
  foreach name [array names global] {
    if {![info exists present($name)] && [lindex $global($name) 0] > $min_length} {
      incr selected
      lappend global_only $name
    }
  }

  # Write the tables
  set stream [open $out/compare.tsv w]
  puts $stream "net\tglobal_um\trouted_um\tglobal_ff\textracted_ff\terror\tpin_ff\terror_with_pins"
  foreach row $compared {
    lassign $row name length routed grt_cap rcx_cap error pin_cap total_error
    puts $stream [format "%s\t%.2f\t%.2f\t%.4f\t%.4f\t%+.4f\t%.4f\t%+.4f" \
      $name $length $routed $grt_cap $rcx_cap $error $pin_cap $total_error]
  }
  close $stream
  set stream [open $out/unmatched.tsv w]
  puts $stream "net\tside"
  foreach name $global_only {
    puts $stream "$name\tglobal_only"
  }
  foreach name $extracted_only {
    puts $stream "$name\textracted_only"
  }
  close $stream

  # Summarize
  set count [llength $compared]
  set unmatched [expr {[llength $global_only] + [llength $extracted_only]}]
  puts "cap: $selected nets over $min_length um in global route"
  puts "cap: $count compared, [llength $global_only] without extraction,\
    [llength $extracted_only] routed over $min_length um but absent from global route"
  if {$count == 0} {
    fail "no nets to compare"
  }
  set within 0
  set within_with_pins 0
  set errors {}
  set ratios {}
  foreach row $compared {
    lappend errors [lindex $row 8]
    lappend ratios [expr {[lindex $row 4] / [lindex $row 3]}]
    if {[lindex $row 8] <= $tolerance} {
      incr within
    }
    if {abs([lindex $row 7]) <= $tolerance} {
      incr within_with_pins
    }
  }
  set errors [lsort -real $errors]
  set fraction [expr {double($within) / $count}]
  set unmatched_fraction [expr {double($unmatched) / ($count + $unmatched)}]
  puts [format "cap: wire capacitance within %.0f%%: %d of %d nets (%.1f%%)" \
    [expr {$tolerance * 100}] $within $count [expr {$fraction * 100}]]
  puts [format "cap: error median %.1f%%, 90th percentile %.1f%%" \
    [expr {[percentile $errors 0.5] * 100}] [expr {[percentile $errors 0.9] * 100}]]
  puts [format "cap: extracted over global-route capacitance, median %.3f" \
    [percentile [lsort -real $ratios] 0.5]]
  puts [format "cap: with pin capacitance added on both sides, %.1f%% within %.0f%%" \
    [expr {100.0 * $within_with_pins / $count}] [expr {$tolerance * 100}]]

  # Break the count down by class of net, since the estimate gives every class one C per layer
  foreach row $compared {
    lappend by_class($class([lindex $row 0])) [lindex $row 5]
  }
  foreach name [lsort [array names by_class]] {
    set class_errors [lsort -real $by_class($name)]
    set class_within 0
    foreach value $class_errors {
      if {abs($value) <= $tolerance} {
        incr class_within
      }
    }
    puts [format "cap: %s: %d of %d nets within %.0f%% (%.1f%%), error median %+.1f%%, 10th percentile %+.1f%%, 90th percentile %+.1f%%" \
      $name $class_within [llength $class_errors] [expr {$tolerance * 100}] \
      [expr {100.0 * $class_within / [llength $class_errors]}] [expr {[percentile $class_errors 0.5] * 100}] \
      [expr {[percentile $class_errors 0.1] * 100}] [expr {[percentile $class_errors 0.9] * 100}]]
  }

  # Report the worst nets
  puts "cap: worst nets"
  puts [format "  %-48s %9s %9s %10s %10s %8s" net global_um routed_um global_ff extract_ff error]
  foreach row [lrange [lsort -real -decreasing -index 8 $compared] 0 9] {
    lassign $row name length routed grt_cap rcx_cap error
    puts [format "  %-48s %9.1f %9.1f %10.2f %10.2f %+7.1f%%" \
      $name $length $routed $grt_cap $rcx_cap [expr {$error * 100}]]
  }
  puts "cap: tables in $out"

  # Judge
  set ok 1
  if {$unmatched_fraction > $max_unmatched} {
    puts [format "cap: %d unmatched nets (%.2f%%) exceed the %.2f%% allowed" \
      $unmatched [expr {$unmatched_fraction * 100}] [expr {$max_unmatched * 100}]]
    set ok 0
  }
  if {$fraction < $pass_fraction} {
    puts [format "cap: %.1f%% of nets within %.0f%%, below the %.0f%% required" \
      [expr {$fraction * 100}] [expr {$tolerance * 100}] [expr {$pass_fraction * 100}]]
    set ok 0
  }
  if {!$ok} {
    puts "CAP CORRELATION FAIL"
    exit 1
  }
  puts "CAP CORRELATION PASS"
  exit 0
} message]} {
  fail "error: $message"
}
