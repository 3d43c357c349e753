# Extra delay at one compared endpoint

# Take the first compared endpoint on a cell pin
set endpoint ""
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [get_cells -quiet -of_objects $pin] ne ""} { set endpoint $pin; break }
}
if {$endpoint eq ""} { error "no compared endpoint on a cell pin" }

# Put three delay cells in front of it, as a long detour would act
foreach stage {1 2 3} {
  set data_net [get_nets -of_objects $endpoint]
  set cell [make_instance slow_endpoint_cell_$stage sky130_fd_sc_hd__dlygate4sd3_1]
  set slow_net [make_net slow_endpoint_net_$stage]
  disconnect_pin $data_net $endpoint
  connect_pin $data_net [get_pins -of_objects $cell -filter "lib_pin_name==A"]
  connect_pin $slow_net [get_pins -of_objects $cell -filter "lib_pin_name==X"]
  connect_pin $slow_net $endpoint
}
puts "Inserted three sky130_fd_sc_hd__dlygate4sd3_1 in front of [get_full_name $endpoint]"
