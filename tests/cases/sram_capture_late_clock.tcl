# Late clock on an SRAM capture flop

# Find a flop that captures dout0[0] of the statistics SRAM
set endpoint ""
foreach pin [get_fanout -from [get_pins u_region_stats.u_sram.u_macro/dout0[0]] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} { set endpoint $pin; break }
}
if {$endpoint eq ""} { error "no flop captures u_region_stats.u_sram.u_macro/dout0[0]" }
set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name==CLK"]

# Put two delay cells in front of its clock pin, as extra gates would be
foreach stage {1 2} {
  set clock_net [get_nets -of_objects $clock_pin]
  set cell [make_instance late_clock_cell_$stage sky130_fd_sc_hd__dlygate4sd3_1]
  set late_net [make_net late_clock_net_$stage]
  disconnect_pin $clock_net $clock_pin
  connect_pin $clock_net [get_pins -of_objects $cell -filter "lib_pin_name==A"]
  connect_pin $late_net [get_pins -of_objects $cell -filter "lib_pin_name==X"]
  connect_pin $late_net $clock_pin
}
puts "Inserted two sky130_fd_sc_hd__dlygate4sd3_1 in front of [get_full_name $clock_pin]"
