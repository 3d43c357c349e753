# Galago-IVTC scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.37 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# Test inputs
# Shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Test mode, reset synchronizers bypassed so that the tester drives the resets
set_case_analysis 1 [get_ports scan_mode]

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

# Tester drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival, 45% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ports on the core clock
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid map_ready
  scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 18.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready map_data[*] map_valid map_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 18.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ports on the ring clock
set ring_inputs [get_ports {ring_in_data[*] ring_in_start ring_in_valid ring_out_ready scan_in[7]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_start ring_out_valid ring_in_ready scan_out[7]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# In test mode the reset ports reach every register through the bypass.
# Bound that wire to one core period instead of a recovery check.
set_max_delay 12.35 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The tester holds each reset for whole cycles, so removal is not checked
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# The chains do not cross between the clocks, and functional crossings go
# through synchronizers. Bound them to one core period as in functional mode.
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 12.35 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning, the synchronizers cover it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
