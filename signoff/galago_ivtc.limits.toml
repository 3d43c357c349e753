# Galago-IVTC limits

kind = "block"
kit = "sky130hd"

# Twice the planned 36,000 placed cells
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for IR analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Crossings bounded by one core period
[timing]
max_delay_ns = 12.35

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.35
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# Stream from the frame-store DMA
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Weave map to the weaver
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Register ring, 18 ns of 40 ns
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Test ports, and every port in scan shift, at the ring's share of the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput and map latency from the workload run
[[goal]]
figure = "bench_line_cycles"
max = 1920

[[goal]]
figure = "bench_map_latency_cycles"
max = 4000
