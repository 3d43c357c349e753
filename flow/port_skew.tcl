# Port-register skew after the tree: shorten the tree builder's delay chains
# ahead of late port registers
#
# Sign-off holds every register on a port path of a clock within 500 ps of
# their mean arrival at each corner (the clocks check, with macros in the
# design). In run r4 the 117 port registers of core_clk spread from 4.40 to
# 5.41 ns at the slow corner, mean 4.81, and 36 were over. The late ones
# were the 54 first-stage pixel registers of the stream input (slot[0]),
# behind two clock gates that synthesis inferred. The tree builder had put
# a chain of ten clkbuf_16 delay buffers (delaybuf_74 to delaybuf_83, about
# 0.22 ns each) ahead of those gates to balance them with the free branch,
# but counted too little for the gate and the two levels below it, so the
# registers under them came 0.6 ns after the ungated stream controls.
#
# This step times the port registers with propagated clocks and placement
# parasitics at the flow's slow corner, without derates. While the register
# farthest from the mean is more than PORT_SKEW_TARGET (0.25 ns) from it, it
# looks for a tree-builder delay buffer (delaybuf_*) on the clock path of
# the latest register, and predicts the spread with every port register
# under that buffer earlier by the buffer's delay. The buffer whose removal
# narrows the worst deviation most is taken out: its loads move to its input
# net. Where the worst register is early, this still brings the mean towards
# it. The registers are timed again after each edit. No delay is added ahead
# of an early register: it would also move the internal registers that
# share its leaf net.
#
# The step then writes the arrivals at every port register to the log, so
# that the tree's port figures can be read before routing.

proc port_skew_fail {message} {
  utl::error FLW 940 "port skew: $message"
}

proc port_skew_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Clock pins of the registers on port paths, by clock: inputs other than the
# clocks, the resets and the two test controls, and every output
proc port_skew_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set control_ports [concat $clock_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}]
  # Database instances, since a timing name escapes the brackets of a bus bit
  set cells {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $control_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { dict set cells [sta::sta_to_db_inst $cell] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { dict set cells [sta::sta_to_db_inst $cell] 1 }
    }
  }
  set registers {}
  foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    # Flops only: clock gates are not registers of the port paths
    if {![$master isSequential] || [string match *sdlclkp* [$master getName]] || [string match *dlclkp* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend registers $iterm
  }
  return $registers
}

# The clock port at the root of a register's clock path
proc port_skew_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
      if {[[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc port_skew_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { port_skew_fail "no timing pin $name" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { port_skew_fail "no arrival at $name" }
  return $value
}

# Instances on the clock path of a register pin, from the register up to the
# port, each through its clock or data input
proc port_skew_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return $path }
    set inst [$driver getInst]
    lappend path $inst
    set input ""
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
      set name [[$candidate getMTerm] getName]
      if {$name in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} { return $path }
    set net [$input getNet]
  }
  port_skew_fail "clock path of [[$iterm getInst] getName] deeper than 100 cells"
}

proc port_skew_figures {arrivals} {
  set sum 0.0
  foreach value [dict values $arrivals] { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [dict size $arrivals]}]
  set worst_name ""; set worst 0.0
  dict for {name value} $arrivals {
    if {abs($value - $mean) > abs($worst)} { set worst [expr {$value - $mean}]; set worst_name $name }
  }
  return [list $mean $worst $worst_name]
}

set port_skew_target [port_skew_setting PORT_SKEW_TARGET 0.25]
set port_skew_clock [port_skew_setting PORT_SKEW_CLOCK core_clk]
set port_skew_block [ord::get_db_block]
set port_skew_removed 0

# Sign-off's functional mode holds the test inputs low; with them free, as
# the flow leaves them, every register would be on a port path
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
unset_timing_derate
sta::network_changed
estimate_parasitics -placement

set port_skew_pins {}
foreach iterm [port_skew_registers] {
  if {[port_skew_clock_of $iterm] eq $port_skew_clock} {
    lappend port_skew_pins "[[$iterm getInst] getName]/CLK"
  }
}
if {![llength $port_skew_pins]} { port_skew_fail "no port registers on $port_skew_clock" }
puts "port skew: [llength $port_skew_pins] port registers on $port_skew_clock"

for {set round 1} {$round <= 8} {incr round} {
  set arrivals {}
  foreach name $port_skew_pins { dict set arrivals $name [port_skew_arrival $name] }
  lassign [port_skew_figures $arrivals] mean worst worst_name
  puts [format "port skew: round %d, mean %.3f ns, worst %s at %+.3f ns" $round $mean $worst_name $worst]
  if {abs($worst) <= $port_skew_target} break

  # Delay buffers on the latest register's path, and the port registers
  # under each. Where the worst register is early, taking delay out above
  # the late ones still brings the mean towards it.
  set latest_name ""; set latest -1.0
  dict for {name value} $arrivals {
    if {$value > $latest} { set latest $value; set latest_name $name }
  }
  set worst_name $latest_name
  set worst_iterm [[$port_skew_block findInst [file dirname $worst_name]] findITerm CLK]
  set candidates {}
  foreach inst [port_skew_path $worst_iterm] {
    if {[string match delaybuf_* [$inst getName]]} { lappend candidates $inst }
  }
  if {![llength $candidates]} {
    puts "port skew: no delay buffer on the clock path of the latest register, $worst_name"
    break
  }
  set under {}
  foreach name $port_skew_pins {
    set iterm [[$port_skew_block findInst [file dirname $name]] findITerm CLK]
    foreach inst [port_skew_path $iterm] {
      if {[string match delaybuf_* [$inst getName]]} { dict lappend under [$inst getName] $name }
    }
  }
  set best ""; set best_worst [expr {abs($worst)}]
  foreach inst $candidates {
    set name [$inst getName]
    set delay [expr {[port_skew_arrival $name/X] - [port_skew_arrival $name/A]}]
    set predicted $arrivals
    foreach pin [dict get $under $name] {
      dict set predicted $pin [expr {[dict get $arrivals $pin] - $delay}]
    }
    lassign [port_skew_figures $predicted] new_mean new_worst
    if {abs($new_worst) < $best_worst - 0.02} {
      set best $inst; set best_worst [expr {abs($new_worst)}]; set best_delay $delay
      set best_count [llength [dict get $under $name]]
    }
  }
  if {$best eq ""} {
    puts "port skew: no delay buffer on the path of $worst_name narrows the spread"
    break
  }

  # Move the buffer's loads to its input net, and remove it
  set input [$best findITerm A]
  set output [$best findITerm X]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { port_skew_fail "[$best getName] is not connected" }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  puts [format "port skew: %s removed (%.3f ns, %d port registers below, %d loads moved), predicted worst %.3f ns" \
    [$best getName] $best_delay $best_count [llength $loads] $best_worst]
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $out_net
  incr port_skew_removed
  sta::network_changed
  estimate_parasitics -placement
}

# Register skew: the same edit above the latest registers of the clock,
# while the spread over all its registers narrows and the port registers
# stay within the target (PORT_SKEW_REGISTERS = 0 leaves it out). In run r5
# the tree spread the 4,454 registers of core_clk over 1.01 ns at the slow
# corner by placement estimate, against the register skew target of 0.5 ns.

# Register clock pins below an instance of the clock tree
proc port_skew_below {inst} {
  set found {}
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        set master [[$sink getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master] || ([string match *dlclkp* $master] && $pin eq "CLK")} {
          lappend stack $sink
        } elseif {$pin eq "CLK"} {
          lappend found "[$sink getName]/CLK"
        }
      }
    }
  }
  return $found
}

# Registers later than a bound
proc port_skew_late_count {arrivals bound} {
  set count 0
  foreach value [dict values $arrivals] { if {$value > $bound} { incr count } }
  return $count
}

proc port_skew_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set port_skew_register_removed 0
if {[port_skew_setting PORT_SKEW_REGISTERS 1]} {
  set register_target [port_skew_setting REGISTER_SKEW_TARGET 0.5]
  set register_pins {}
  foreach inst [$port_skew_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[port_skew_clock_of $iterm] eq $port_skew_clock} { lappend register_pins "[$inst getName]/CLK" }
  }
  puts "port skew: [llength $register_pins] registers on $port_skew_clock"
  for {set round 1} {$round <= 30} {incr round} {
    set all {}
    foreach name $register_pins { dict set all $name [port_skew_arrival $name] }
    set ports {}
    foreach name $port_skew_pins { dict set ports $name [dict get $all $name] }
    set spread [port_skew_spread $all]
    lassign [port_skew_figures $ports] mean port_worst
    set port_bar [expr {max($port_skew_target, abs($port_worst))}]
    set latest_name ""; set latest -1.0
    dict for {name value} $all {
      if {$value > $latest} { set latest $value; set latest_name $name }
    }
    puts [format "port skew: registers round %d, spread %.3f ns, latest %s at %.3f, port worst %+.3f" \
      $round $spread $latest_name $latest $port_worst]
    if {$spread <= $register_target} break
    set earliest [tcl::mathfunc::min {*}[dict values $all]]
    set late_count [port_skew_late_count $all [expr {$earliest + $register_target}]]
    set best ""; set best_spread [expr {$spread - 0.02}]; set best_late $late_count
    set fallback ""; set fallback_late $late_count
    foreach inst [port_skew_path [[$port_skew_block findInst [file dirname $latest_name]] findITerm CLK]] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set name [$inst getName]
      set delay [expr {[port_skew_arrival $name/X] - [port_skew_arrival $name/A]}]
      set predicted $all
      foreach pin [port_skew_below $inst] {
        if {[dict exists $predicted $pin]} { dict set predicted $pin [expr {[dict get $all $pin] - $delay}] }
      }
      set new_spread [port_skew_spread $predicted]
      set new_late [port_skew_late_count $predicted [expr {$earliest + $register_target}]]
      set predicted_ports {}
      foreach pin $port_skew_pins { dict set predicted_ports $pin [dict get $predicted $pin] }
      lassign [port_skew_figures $predicted_ports] new_mean new_port_worst
      if {abs($new_port_worst) > $port_bar} continue
      if {$new_spread < $best_spread} {
        set best $inst; set best_spread $new_spread; set best_delay $delay; set best_late $new_late
      }
      if {$new_spread <= $spread + 0.001 && $new_late < $fallback_late} {
        set fallback $inst; set fallback_spread $new_spread; set fallback_delay $delay; set fallback_late $new_late
      }
    }
    # A removal that narrows the spread comes first. Where several branches
    # share the latest arrival none does (run r8: u_status_sync and the
    # stream input's search_row both at 5.71 ns), and the one that leaves
    # the fewest registers later than the earliest plus the target, without
    # widening the spread, is taken instead.
    if {$best eq "" && $fallback ne ""} {
      set best $fallback; set best_spread $fallback_spread; set best_delay $fallback_delay; set best_late $fallback_late
    }
    if {$best eq ""} {
      puts "port skew: no delay buffer above $latest_name narrows the register spread"
      break
    }
    set input [$best findITerm A]
    set output [$best findITerm X]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    puts [format "port skew: %s removed (%.3f ns, %d loads moved), predicted register spread %.3f ns, %d of %d registers late" \
      [$best getName] $best_delay [llength $loads] $best_spread $best_late $late_count]
    $input disconnect
    $output disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $out_net
    incr port_skew_register_removed
    sta::network_changed
    estimate_parasitics -placement
  }
  puts "port skew: $port_skew_register_removed delay buffers removed for the register spread"
}

# Early registers: clock stages in front of the parts of the tree that hold
# the earliest registers. Taking delay out (above) leaves the earliest
# registers where the tree put them: in run r6 the register spread of
# core_clk stopped at 0.585 ns at the slow corner after routing, against the
# project's bars of 0.5 ns over the registers and 0.3 ns over the port
# registers. Each stage is a clkbuf_16, as the tree builder's own delay
# buffers are (about 0.22 ns at the slow corner), placed on the cell that it
# feeds. A candidate is an early register's clock pin, or a clock buffer or
# clock gate on its clock path up to the first other cell. Each is scored by
# the shortfall that one stage makes good (over its registers earlier than
# their group's latest less the group's target, port registers weighted 20
# times), and is left out if a register below it would pass its group's
# latest. Every round takes the best candidates on disjoint subtrees, then
# times the tree again. One stage a round, as runs r6 to r9 did, took 50
# rounds on the r9 tree and ran out of its 60 on the placement of trial r10
# (0.362 ns over the port registers); in rounds of disjoint stages that
# placement reached 0.342 ns over the registers and 0.212 ns over the port
# registers in three rounds with 65 stages. The targets are held below the
# bars at this stage's placement estimate, since routing widened both
# spreads: registers 0.503 to 0.585 ns and ports 0.394 to 0.500 in run r6,
# registers 0.342 to 0.504 ns in run r11. EARLY_REGISTER_TARGET is 0.30 ns,
# EARLY_PORT_TARGET 0.16 ns. The ring clock's
# port registers get the same treatment, its other registers only held to
# their latest. PORT_SKEW_EARLY = 0 leaves this phase out.

proc port_skew_insert {iterm index} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $::port_skew_stage_cell]
  if {$master eq "NULL"} { port_skew_fail "no cell $::port_skew_stage_cell" }
  set buffer [odb::dbInst_create $block $master "clock_delay_buf_$index"]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "clock_delay_net_$index"]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
}

proc port_skew_spread_of {arrivals pins} {
  set values {}
  foreach pin $pins { lappend values [dict get $arrivals $pin] }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# One clock: its register pins, its port-register pins and the two targets
proc port_skew_early {clock registers ports register_target port_target} {
  set block [ord::get_db_block]
  set inserted 0
  set stage $::port_skew_stage
  set port_set {}
  foreach pin $ports { dict set port_set $pin 1 }
  for {set round 1} {$round <= $::port_skew_early_rounds} {incr round} {
    set arrivals {}
    foreach name $registers { dict set arrivals $name [port_skew_arrival $name] }
    set register_spread [port_skew_spread_of $arrivals $registers]
    set port_spread [port_skew_spread_of $arrivals $ports]
    puts [format "port skew: early round %d on %s, register spread %.3f ns, port spread %.3f ns" \
      $round $clock $register_spread $port_spread]
    if {$register_spread <= $register_target && $port_spread <= $port_target} break

    # Bounds: a register earlier than its group's latest less the target is early
    set register_max [tcl::mathfunc::max {*}[lmap pin $registers {dict get $arrivals $pin}]]
    set port_max [tcl::mathfunc::max {*}[lmap pin $ports {dict get $arrivals $pin}]]
    set register_bound [expr {$register_max - $register_target}]
    set port_bound [expr {$port_max - $port_target}]
    set early {}
    foreach name $registers {
      set value [dict get $arrivals $name]
      set short [expr {max(0.0, $register_bound - $value)}]
      set port_short 0.0
      if {[dict exists $port_set $name]} { set port_short [expr {max(0.0, $port_bound - $value)}] }
      if {$short > 0.0 || $port_short > 0.0} { dict set early $name [list $short $port_short] }
    }

    # Candidates: each early register's clock pin and every clock buffer or
    # clock gate above it, scored by the shortfall that one stage makes good
    set below_of {}
    set scores {}
    dict for {name shorts} $early {
      set clock_iterm [[$block findInst [file dirname $name]] findITerm CLK]
      set nodes [list [list pin:$name $clock_iterm [list $name]]]
      foreach inst [port_skew_path $clock_iterm] {
        set master [[$inst getMaster] getName]
        if {[regexp {__clkbuf_} $master]} {
          set input [$inst findITerm A]
        } elseif {[string match *dlclkp* $master]} {
          set input [$inst findITerm CLK]
        } else break
        set key inst:[$inst getName]
        if {![dict exists $below_of $key]} { dict set below_of $key [port_skew_below $inst] }
        lappend nodes [list $key $input [dict get $below_of $key]]
      }
      foreach node $nodes {
        lassign $node key input below
        if {[dict exists $scores $key]} continue
        set feasible 1
        set gain 0.0
        set port_gain 0.0
        foreach pin $below {
          if {![dict exists $arrivals $pin]} continue
          set value [expr {[dict get $arrivals $pin] + $stage}]
          if {$value > $register_max + 0.005} { set feasible 0; break }
          if {[dict exists $port_set $pin] && $value > $port_max + 0.005} { set feasible 0; break }
          if {[dict exists $early $pin]} {
            lassign [dict get $early $pin] short port_short
            set gain [expr {$gain + min($stage, $short)}]
            set port_gain [expr {$port_gain + min($stage, $port_short)}]
          }
        }
        if {!$feasible} { dict set scores $key -1.0; continue }
        dict set scores $key [expr {$gain + $::port_skew_port_weight * $port_gain}]
        dict set below_of $key $below
        dict set input_of $key $input
      }
    }

    # Stages on disjoint subtrees, best first
    set order [lsort -real -decreasing -stride 2 -index 1 $scores]
    set taken {}
    set chosen {}
    foreach {key score} $order {
      if {$score < 0.01} break
      set below [dict get $below_of $key]
      set overlap 0
      foreach pin $below { if {[dict exists $taken $pin]} { set overlap 1; break } }
      if {$overlap} continue
      foreach pin $below { dict set taken $pin 1 }
      lappend chosen $key
      if {[llength $chosen] >= $::port_skew_batch} break
    }
    if {![llength $chosen]} {
      puts "port skew: no stage lifts the early registers of $clock without passing the latest register"
      break
    }
    foreach key $chosen {
      incr ::port_skew_inserted
      port_skew_insert [dict get $input_of $key] $::port_skew_inserted
      incr inserted
    }
    puts [format "port skew: %d stages added on %s, %d early registers before them" \
      [llength $chosen] $clock [dict size $early]]
    sta::network_changed
    estimate_parasitics -placement
  }
  return $inserted
}

# Move early port registers to later leaf nets
#
# A stage is one clkbuf_16, about 0.22 ns at the slow corner, so the early
# phase leaves a port register that lies less than a stage below the latest
# one where it is. In run r23 it stopped at 0.215 ns over the port registers
# with u_line_store.gather_f1[20] 0.21 ns early, and routing widened that to
# 0.330 ns. Such a register is moved instead to a leaf net of its own gated
# branch, within PORT_SKEW_MOVE_REACH um, whose registers arrive at the
# middle of the target window. Only the leaf's load changes, so the other
# registers keep their arrivals within a few ps.

# The net at the top of a branch: the output of its clock gate, or the port
proc port_skew_branch {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
  port_skew_fail "branch of [$net getName] deeper than 100 cells"
}

proc port_skew_moves {ports target} {
  set block [ord::get_db_block]
  set reach [expr {[port_skew_setting PORT_SKEW_MOVE_REACH 120] * [$block getDefUnits]}]
  set rounds [port_skew_setting PORT_SKEW_MOVE_ROUNDS 4]

  # Leaf nets: clock buffer outputs that drive flops
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        lappend sinks "[[$iterm getInst] getName]/CLK"
      }
    }
    if {[llength $sinks]} {
      dict set leaves [$net getName] [list $inst [port_skew_branch $net] $sinks]
    }
  }

  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach name $ports { dict set arrivals $name [port_skew_arrival $name] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [port_skew_spread_of $arrivals $ports]
    puts [format "port skew: move round %d, port spread %.3f ns" $round $spread]
    if {$spread <= $target} break
    set bound [expr {$latest - $target}]
    set goal [expr {$latest - $target / 2.0}]

    # Each early register to the leaf of its branch nearest the window's middle
    set times {}
    set count 0
    foreach {name value} [lsort -real -stride 2 -index 1 $arrivals] {
      if {$value >= $bound} break
      set iterm [[$block findInst [file dirname $name]] findITerm CLK]
      set own [$iterm getNet]
      set branch [port_skew_branch $own]
      lassign [$iterm getAvgXY] ok x y
      set best ""; set best_error 1e9
      dict for {leaf entry} $leaves {
        lassign $entry driver leaf_branch sinks
        if {$leaf eq [$own getName] || $leaf_branch ne $branch || ![llength $sinks]} continue
        lassign [$driver getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        if {![dict exists $times $leaf]} {
          set values [lmap sink $sinks {port_skew_arrival $sink}]
          dict set times $leaf [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        lassign [dict get $times $leaf] low high
        if {$low <= $value + 0.02 || $high > $latest + 0.005} continue
        set error [expr {abs(($low + $high) / 2.0 - $goal)}]
        if {$error < $best_error} { set best $leaf; set best_error $error; set best_low $low; set best_high $high }
      }
      if {$best eq ""} {
        puts [format "port skew: no leaf within reach lifts %s (%.3f ns)" $name $value]
        continue
      }

      # Move the register's clock pin to that leaf
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [concat [lindex [dict get $leaves $best] 2] [list $name]]]
      if {[dict exists $leaves [$own getName]]} {
        set own_entry [dict get $leaves [$own getName]]
        dict set leaves [$own getName] [lreplace $own_entry 2 2 [lsearch -all -inline -not -exact [lindex $own_entry 2] $name]]
      }
      puts [format "port skew: %s moved from %s to %s (%.3f to %.3f-%.3f ns)" \
        $name [$own getName] $best $value $best_low $best_high]
      incr count
    }
    if {!$count} break
    incr moved $count
    sta::network_changed
    estimate_parasitics -placement
  }
  set arrivals {}
  foreach name $ports { dict set arrivals $name [port_skew_arrival $name] }
  puts [format "port skew: %d port registers moved, port spread %.3f ns" $moved [port_skew_spread_of $arrivals $ports]]
}

set ::port_skew_inserted 0
if {[port_skew_setting PORT_SKEW_EARLY 1]} {
  set ::port_skew_stage [port_skew_setting PORT_SKEW_STAGE 0.22]
  set ::port_skew_stage_cell [port_skew_setting PORT_SKEW_STAGE_CELL sky130_fd_sc_hd__clkbuf_16]
  set ::port_skew_early_rounds [port_skew_setting PORT_SKEW_EARLY_ROUNDS 12]
  set ::port_skew_batch [port_skew_setting PORT_SKEW_BATCH 400]
  set ::port_skew_port_weight [port_skew_setting PORT_SKEW_PORT_WEIGHT 20]
  if {![info exists register_pins]} { port_skew_fail "the early phase needs the register phase's list" }
  port_skew_early $port_skew_clock $register_pins $port_skew_pins \
    [port_skew_setting EARLY_REGISTER_TARGET 0.30] [port_skew_setting EARLY_PORT_TARGET 0.16]
  if {[port_skew_setting PORT_SKEW_MOVES 1]} {
    port_skew_moves $port_skew_pins [port_skew_setting EARLY_PORT_TARGET 0.16]
  }
  # The ring clock: its port registers only, its registers held to their spread
  set ring_registers {}
  set ring_ports {}
  foreach inst [$port_skew_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[port_skew_clock_of $iterm] eq "ring_clk"} { lappend ring_registers "[$inst getName]/CLK" }
  }
  foreach iterm [port_skew_registers] {
    if {[port_skew_clock_of $iterm] eq "ring_clk"} { lappend ring_ports "[[$iterm getInst] getName]/CLK" }
  }
  if {[llength $ring_ports]} {
    port_skew_early ring_clk $ring_registers $ring_ports 10.0 [port_skew_setting EARLY_PORT_TARGET 0.16]
  }
  puts "port skew: $::port_skew_inserted clock stages added above early registers"
}

# Arrivals after the step, for the record
set arrivals {}
foreach name $port_skew_pins { dict set arrivals $name [port_skew_arrival $name] }
lassign [port_skew_figures $arrivals] mean worst worst_name
set values [lsort -real [dict values $arrivals]]
puts [format "port skew: %d delay buffers removed; %d port registers from %.3f to %.3f ns, mean %.3f, worst %s at %+.3f ns (slow corner, placement parasitics, no derate)" \
  $port_skew_removed [llength $port_skew_pins] [lindex $values 0] [lindex $values end] $mean $worst_name $worst]
foreach name [lsort $port_skew_pins] {
  puts [format "port skew: arrival %.3f %s" [dict get $arrivals $name] $name]
}

# The constraints are read again after this step, with the test inputs free
unset_case_analysis [get_ports {scan_en scan_mode}]
