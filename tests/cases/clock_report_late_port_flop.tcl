# Late clock on a port flop

# Find the flop that captures s_axis_tvalid
set endpoint ""
foreach pin [get_fanout -from [get_ports s_axis_tvalid] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} { set endpoint $pin; break }
}
if {$endpoint eq ""} { error "no flop captures s_axis_tvalid" }
set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name==CLK"]
set clock_net [get_nets -of_objects $clock_pin]

# Put a delay cell in front of its clock pin, as an extra gate would be
set cell [make_instance late_clock_cell sky130_fd_sc_hd__dlygate4sd3_1]
set late_net [make_net late_clock_net]
disconnect_pin $clock_net $clock_pin
connect_pin $clock_net [get_pins -of_objects $cell -filter "lib_pin_name==A"]
connect_pin $late_net [get_pins -of_objects $cell -filter "lib_pin_name==X"]
connect_pin $late_net $clock_pin
puts "Inserted sky130_fd_sc_hd__dlygate4sd3_1 in front of [get_full_name $clock_pin]"
