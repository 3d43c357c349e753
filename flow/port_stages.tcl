# Port-register stages after routing estimates
#
# The tree step holds the port registers of core_clk to a spread that its
# stage of one clkbuf_16 (about 0.22 ns at the slow corner) cannot narrow
# further, and routing widens it: in run r23 the tree step ended at 0.215 ns
# and the routed layout at 0.330 ns, against the project's 0.3 ns. The
# global-route estimate already shows most of that widening (0.268 ns in
# r23), and there the spread is wider than a stage. So a port register more
# than PORT_STAGE_TARGET (0.20 ns) before the latest one gets a clkbuf_16 of
# its own at its clock pin, where that does not make it the latest. The
# stage moves no other register. The step uses the parasitics that the
# caller has loaded; the caller routes the new nets and reports again.

proc port_stage_fail {message} {
  utl::error FLW 950 "port stages: $message"
}

proc port_stage_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { port_stage_fail "no timing pin $name" }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { port_stage_fail "no clock arrival at $name" }
  return $value
}

# The clock port at the root of a clock pin's net, through buffers and gates
proc port_stage_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set input ""
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      foreach pin [[$candidate getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
      }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Time the functional mode without derates, as the own clock report does,
# and keep the constraints to read back afterwards
proc port_stage_begin {} {
  set ::port_stage_sdc [file join $::env(RESULTS_DIR) port_stages_saved.sdc]
  write_sdc $::port_stage_sdc
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  unset_timing_derate
}

proc port_stage_end {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  read_sdc $::port_stage_sdc
  set_propagated_clock [all_clocks]
}

# Port registers of core_clk: flops on paths from the data inputs or to the outputs
proc port_stage_registers {} {
  set controls {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}
  set flops {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $controls} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { dict set flops [sta::sta_to_db_inst $cell] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { dict set flops [sta::sta_to_db_inst $cell] 1 }
    }
  }
  set pins {}
  foreach inst [dict keys $flops] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [string match *dlclkp* $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[port_stage_clock_of $iterm] eq "core_clk"} { lappend pins $iterm }
  }
  if {![llength $pins]} { port_stage_fail "no port registers on core_clk" }
  return $pins
}

proc port_stage_report {} {
  port_stage_begin
  set arrivals [lmap iterm [port_stage_registers] {port_stage_arrival $iterm}]
  puts [format "port stages: %d port registers of core_clk from %.3f to %.3f ns (slow corner, no derate)" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  port_stage_end
}

# Give each early register a stage of its own
proc port_stage_insert {} {
  set target [expr {[info exists ::env(PORT_STAGE_TARGET)] ? $::env(PORT_STAGE_TARGET) : 0.20}]
  set delay 0.23
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set block [ord::get_db_block]
  port_stage_begin
  set pins [port_stage_registers]
  set arrivals [lmap iterm $pins {port_stage_arrival $iterm}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "port stages: %d port registers of core_clk from %.3f to %.3f ns (slow corner, no derate)" \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] $latest]
  set added 0
  foreach iterm $pins value $arrivals {
    if {$value >= $latest - $target} continue
    set name "[[$iterm getInst] getName]/CLK"
    if {$value + $delay > $latest} {
      puts [format "port stages: %s at %.3f ns is early, but a stage would pass the latest" $name $value]
      continue
    }
    incr added
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $master "port_delay_buf_$added"]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set out [odb::dbNet_create $block "port_delay_net_$added"]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    puts [format "port stages: %s at %.3f ns gets %s" $name $value [$buffer getName]]
  }
  puts "port stages: $added added"
  port_stage_end
  return $added
}
