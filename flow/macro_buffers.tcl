# A buffer at every driven SRAM input pin
#
# Run r2 left three nets into u_line_store/u_old_b over the met4 antenna
# ratio after every repair round, and the diodes that the repair added on the
# SRAM data nets broke the slew limit at the slow corner. A buffer placed just
# outside the macro's halo, in front of each address, data, mask and control
# input of port 0, leaves only a short wire on the macro pin, and the long
# net ends on a cell input instead. The short net is marked dont_touch, so
# that timing repair neither removes the buffer nor lengthens the net.
# Inputs tied to a constant and the unused port 1 are left alone. The step
# fails when a pin cannot be buffered.

proc macro_buffer_fail {message} {
  utl::error FLW 902 "macro buffers: $message"
}

proc macro_buffer_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc buffer_macro_inputs {cell distance} {
  set block [ord::get_db_block]
  set count 0
  set skipped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [macro_buffer_um [$box xMin]]
    set y0 [macro_buffer_um [$box yMin]]
    set x1 [macro_buffer_um [$box xMax]]
    set y1 [macro_buffer_um [$box yMax]]
    set done 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(addr0|din0|wmask0|csb0|web0)} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [string match "*__conb_*" [[$driver getMaster] getName]]} {
        incr skipped
        continue
      }

      # Just outside the macro edge nearest the pin
      set pin_box [$iterm getBBox]
      set px [expr {([macro_buffer_um [$pin_box xMin]] + [macro_buffer_um [$pin_box xMax]]) / 2.0}]
      set py [expr {([macro_buffer_um [$pin_box yMin]] + [macro_buffer_um [$pin_box yMax]]) / 2.0}]
      set gaps [list [expr {$px - $x0}] [expr {$x1 - $px}] [expr {$py - $y0}] [expr {$y1 - $py}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set location [list [expr {$x0 - $distance}] $py] }
        1 { set location [list [expr {$x1 + $distance}] $py] }
        2 { set location [list $px [expr {$y0 - $distance}]] }
        3 { set location [list $px [expr {$y1 + $distance}]] }
      }
      set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
      if {[llength $sta_pin] != 1} {
        macro_buffer_fail "no timing pin [$inst getName]/$pin"
      }
      insert_buffer -load_pins $sta_pin -buffer_cell $cell -location $location \
        -buffer_name sram_in_buf -net_name sram_in_net
      set short [$iterm getNet]
      if {$short eq "NULL" || [$short getName] eq [$net getName]} {
        macro_buffer_fail "[$inst getName]/$pin was not buffered"
      }
      $short setDoNotTouch 1
      incr done
    }
    puts "macro buffers: [$inst getName]: $done inputs buffered"
    incr count $done
  }
  if {$count == 0} {
    macro_buffer_fail "no SRAM input was buffered"
  }
  puts "macro buffers: $count inputs buffered, $skipped tied or undriven inputs left"
}

# A buffer at every SRAM data output that drives logic
#
# In run r3, global-route repair placed the buffer on the cadence SRAM's
# dout0[10] far from the pin, and the extracted load on the pin was 55.24 fF
# against its 27.56 fF limit. A buffer just outside the halo in front of each
# used dout0 pin leaves the macro one short net, marked dont_touch; the long
# net starts at the buffer, where repair_design sizes and buffers it.
proc buffer_macro_outputs {cell distance} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [macro_buffer_um [$box xMin]]
    set y0 [macro_buffer_um [$box yMin]]
    set x1 [macro_buffer_um [$box xMax]]
    set y1 [macro_buffer_um [$box yMax]]
    set done 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^dout0} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
      set pin_box [$iterm getBBox]
      set px [expr {([macro_buffer_um [$pin_box xMin]] + [macro_buffer_um [$pin_box xMax]]) / 2.0}]
      set py [expr {([macro_buffer_um [$pin_box yMin]] + [macro_buffer_um [$pin_box yMax]]) / 2.0}]
      set gaps [list [expr {$px - $x0}] [expr {$x1 - $px}] [expr {$py - $y0}] [expr {$y1 - $py}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set location [list [expr {$x0 - $distance}] $py] }
        1 { set location [list [expr {$x1 + $distance}] $py] }
        2 { set location [list $px [expr {$y0 - $distance}]] }
        3 { set location [list $px [expr {$y1 + $distance}]] }
      }
      set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
      if {[llength $sta_pin] != 1} {
        macro_buffer_fail "no timing pin [$inst getName]/$pin"
      }
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin]] {
        if {[get_property $load direction] eq "input"} { lappend loads $load }
      }
      if {![llength $loads]} {
        macro_buffer_fail "no loads found for [$inst getName]/$pin"
      }
      insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
        -buffer_name sram_out_buf -net_name sram_out_net
      set short [$iterm getNet]
      if {$short eq "NULL" || [llength [$short getITerms]] != 2} {
        macro_buffer_fail "[$inst getName]/$pin was not buffered"
      }
      $short setDoNotTouch 1
      incr done
    }
    puts "macro buffers: [$inst getName]: $done outputs buffered"
    incr count $done
  }
  if {$count == 0} {
    macro_buffer_fail "no SRAM output was buffered"
  }
  puts "macro buffers: $count outputs buffered"
}

buffer_macro_inputs sky130_fd_sc_hd__buf_4 [expr {$::env(MACRO_HALO) + 2.0}]
buffer_macro_outputs sky130_fd_sc_hd__buf_4 [expr {$::env(MACRO_HALO) + 2.0}]
