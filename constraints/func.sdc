# Galago-IVTC functional mode

# Clocks
create_clock -name core_clk -period 12.35 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.37 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# Test inputs
# Scan enable and test mode are held low in functional use. The flow sets
# FLOW_SCAN_FREE to leave them free, so that shift paths and the reset bypass
# are timed and repaired at the functional period too.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional use, scan shift disabled
  set_case_analysis 0 [get_ports scan_en]
  # Functional use, reset synchronizers in circuit
  set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the cell margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */sky130_sram_*]

# Electrical limits
# The SRAM Liberty views limit address and mask slew to 0.04 ns, which no
# driver meets at the slow corner. This design limit stands in for it.
set_max_transition 0.75 [current_design]

# Board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Stream from the frame-store DMA
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 4.9 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 4.9 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Weave map to the weaver
set_input_delay {*}$core -max 5.6 [get_ports map_ready]
set_input_delay {*}$core -min 0.0 [get_ports map_ready]
set map_outputs [get_ports {map_data[*] map_valid map_last}]
set_output_delay {*}$core -max 5.6 $map_outputs
set_output_delay {*}$core -min 0.0 $map_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_start ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_start ring_out_valid ring_in_ready}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test ports at 45% of their clock's period
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 5.56 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_input_delay {*}$ring -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 5.56 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_output_delay {*}$ring -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Flow only: scan_en and scan_mode are referenced to core_clk here but also reach the ring
# registers, which are timed against them at 40 ns in the shift mode's own SDC.
# Cut only the setup check into ring_clk, so hold on those paths is still repaired.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
}

# Resets
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# Both resets assert asynchronously and release through two-stage
# synchronizers. Bound the wire to every synchronizer (and, with the bypass,
# to every register) to one core period instead of a recovery check.
set_max_delay 12.35 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Removal at the synchronizers is covered by the synchronizers themselves
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# Every crossing between core_clk and ring_clk goes through a synchronizer or
# a held register with a handshake. Bound its delay to one core period so that
# held data settles before the synchronized strobe.
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Cut hold between registers of the two clocks, since each such path ends in
# a synchronizer or a held register and the clocks are asynchronous. The cut
# starts at registers only, so hold from the test inputs (scan_en, scan_mode),
# whose delays are on core_clk and which pass through no synchronizer, is still
# timed and repaired into ring_clk.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
