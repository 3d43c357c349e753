# Hold repair with the hold cells

# Give the hold repair the hold cells and no other buffer. The delay cells
# stay barred for every other step, and the stock steps bar them all again
# through DONT_USE_CELLS, so each hold repair goes through here. Without the
# other buffers barred, the repair also sized some hold cells into buffers.
proc repair_hold_cells {args} {
  set others {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] && [get_name $cell] ni $::env(HOLD_BUF_CELLS)} {
      lappend others $cell
    }
  }
  puts "Hold repair with $::env(HOLD_BUF_CELLS), [llength $others] other buffer views barred"
  set_dont_use $others
  unset_dont_use $::env(HOLD_BUF_CELLS)
  set status [catch {repair_timing -hold {*}$args} message]

  # Restore the stage's list
  unset_dont_use $others
  set_dont_use $::env(DONT_USE_CELLS)
  if {$status} {
    error $message
  }
}

# Setup repair under the full list
proc repair_setup_helper {args} {
  set setup_settings {}
  append_env_var setup_settings SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var setup_settings HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var setup_settings SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var setup_settings TNS_END_PERCENT -repair_tns 1
  append_env_var setup_settings SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var setup_settings SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var setup_settings SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var setup_settings SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var setup_settings SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var setup_settings SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var setup_settings MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_timing -setup {*}$setup_settings {*}$args -verbose
}

# Replace the flow's timing repair, which the stock global-route step also
# calls, with the setup repair and then the hold repair above
proc repair_timing_helper {args} {
  set margins {}
  append_env_var margins SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var margins HOLD_SLACK_MARGIN -hold_margin 1
  repair_setup_helper {*}$args
  repair_hold_cells {*}$margins {*}$args -verbose
}
