# Before the clock tree: padding, the root gates, the SRAM input and output
# buffers and the port buffers, then a repair of slew, load and wire length.
# The moves leave long unbuffered wires behind them: in run r7 the last flop
# of scan chain 6 drove 0.280 pF to its port buffer (4.08 ns of slew at the
# slow corner after the tree), and an a211oi_2 drove 0.107 pF to the enable
# of a root gate moved to the core centre (2.89 ns of slew). Until global
# route repaired them, the tree's timing read such endpoints 1.2 to 3.7 ns
# worse than routed (slack correlation, r7). A repair_design here with the back end's 50% slew margin crashed
# (signal 11) eight minutes in, in the first try of run r4; with the 20% of
# flow/backend.mk it took 23 seconds on the r7 placement (179 slew and one
# load violation, 98 buffers, 176 cells resized).

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/macro_buffers.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# Repair what the moves broke, with the signal wire RC of the technology set-up
estimate_parasitics -placement
repair_design_helper

# Legalize the moved and the new cells
detailed_placement
check_placement -verbose
